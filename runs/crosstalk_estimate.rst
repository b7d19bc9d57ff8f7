Run 52: the router's crosstalk estimate
=======================================

The layout flow's repair steps print a crosstalk estimate for nets ahead of set and reset
pins, after the clock tree and at every round of global routing, such as this line of the
partition's global route:

.. code-block:: text

   Switching neighbours could flip 4 net(s) ahead of set or reset pins:
   reset_tree_u_port_reset_g_repeat_1_u_repeat_repeat_n_DFF_PP0__2_119935 may move by 0.70
   of the supply. Stronger drivers, buffers or space for the wires cure it.

The router's help describes the repair command and its options but not this estimate, and
the message itself has no help entry. What it computes was therefore found by experiment.
Each case below started from the partition's clock tree database of run 53, reran the
flow's global and detailed routing scripts on four threads, and changed one thing. The net
named above is a reset tree leaf with five pins and 1.6 mm of wire, driven by a
``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - case
     - estimate for the named net
     - routed wiring of the named net
   * - as built
     - 0.70
     - nearest neighbours two tracks away (0.96 um on Metal4, 0.84 um on Metal5)
   * - reset tree nets given a rule written ``Metal2:2x`` (256 nets)
     - 0.70
     - the rule in the DEF has widths and no spacing; neighbours on the next track over
       209 um of Metal4 and 131 um of Metal5
   * - reset tree nets given twice the layers' spacing, written ``*2``
     - 0.72 and 0.74
     - global routing stopped with 5 gcells over capacity, so no routed wiring
   * - the named net's driver changed to ``sg13g2_buf_1``
     - 0.79
     - not routed

So the estimate reads the wiring that placement or global routing foresees, counts the
victim's driver only weakly (a sixteenfold weaker driver moves it from 0.70 to 0.79), and
does not follow the spacing of a rule: the same net read 0.70 with the rule that had no
spacing and 0.72 to 0.74 with the rule whose spacing global routing did apply. A figure of
0.70 for a net held by the kit's strongest buffer is a ratio of coupling to total
capacitance more than a glitch. The spacing that run 39 tried was written in a script that
was not kept, so its form is not known. A rule in the ``2x`` form is accepted without a
warning and gives no spacing at all, which alone would explain why the estimate and the
routed nets did not change then. With real spacing the estimate changes little in any case,
because it does not count it.

The estimate is therefore not used as a criterion. The reset and clock nets are judged by
the noise report (``runs/noise.rst``), which takes the coupling capacitances from
extraction of the routed layout, the victim's own driver, and the cells' limits from
circuit simulation.

Not done: no run of the top, and no detailed routing with the ``*2`` rule, since global
routing already overflowed.
