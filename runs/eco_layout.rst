Runs 66 and 67: the metal-only ECO on release 1.1's layouts
===========================================================

The ECO takes release 1.1's routed database of each level (``make`` rebuilds it from the
committed flow) and changes only wiring. ``flow/eco.mk`` runs it in stages, each saved and
redone when its inputs' content changes:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - synthesis of the patched RTL
     - the level's own synthesis script
     - ``build/eco/LEVEL/synth/LEVEL.v``, the ECO level's synthesized netlist
   * - changed registers and their cones
     - ``scripts/eco_cones.py``, then synthesis with only the spares' cells
     - ``cones/eco_plan.tcl``: gates, their inputs by the start netlist's names, and the pins
       that they drive
   * - rewiring on spares
     - ``flow/common/eco_patch.tcl``
     - ``5_1_eco.odb`` and ``.def``: spare inputs taken off their ties, register pins moved, hold
       buffers spliced in, the touched nets' wires removed
   * - routing of the touched nets
     - ``flow/common/eco_route.tcl``, ``scripts/eco_splice.py``, ``flow/common/eco_load.tcl``
     - ``5_2_route.odb``: the touched nets routed in a session that holds every other net as
       special wiring, spliced into the patched DEF
   * - extraction, netlist, GDS, views
     - the base flow's ``final.tcl``, ``def2gds.py`` and ``abstract.tcl``
     - ``6_final.*``, ``final.*``; the partition's LEF and one Liberty view a corner, each
       corner in a session of its own, before the top's ECO reads them
   * - route check
     - ``scripts/eco_route_check.py``
     - every component, supply wire and untouched net equal to the start DEF

The cone search compares every register of release 1.1's synthesized netlist with the new one:
next state and reset pin as functions of the registers, ports and macro outputs (exhaustive up
to 14 inputs, 2,048 random patterns above), and the clock's source. At both levels it finds the
same five changes and nothing else:

.. code-block:: text

   registers compared: 3576 (pins exhaustive 6155, random 997)          (partition)
   registers compared: 8111 (pins exhaustive 9977, random 6245)         (top)
   changed: u_port_reset.hold_q D (5 inputs)
   changed: u_link_group.u_link.u_pclk.u_sync_state.stage1[0] RESET_B (3 inputs), and 3 more
   mapped cells: 1 sg13g2_a22oi_1, 1 sg13g2_inv_2, 1 sg13g2_nand2_2

The four synchronizer flops lose their port reset: their ``RESET_B`` goes from the repeater's
tree to a tie cell. ``hold_q`` takes its new next state from an inverter, a NAND and an AOI on
spare cells.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - spare cells used
     - 3 (``spare_00``, 179 to 190 um from the cone's middle)
     - 3 (``spare_02``, 13 to 37 um) and 4 hold buffers (450 to 600 um)
   * - register pins moved
     - 5
     - 5 and 4 scan inputs
   * - nets routed again, nets added
     - 14, 3
     - 22, 7
   * - layers of those nets
     - Metal1 to Metal3, Via1, Via2
     - Metal1 to Metal3, Via1, Via2
   * - cells added, moved or removed
     - 0
     - 0
   * - flow setup / hold after the ECO (ns)
     - +0.482 / +0.095, as release 1.1
     - +0.513 / +0.101, as release 1.1
   * - time, all stages
     - about 20 s
     - about 40 s

The partition's ``u_port_reset`` has no spare cluster of its own; the nearest lies 180 um
away, within the flow's reach of 200 um. The top's hold buffers are the scheduler's nearest free
ones, at 450 to 600 um. The wire adds delay on a scan path only.

What was tried first
--------------------

- **Incremental routing on the database.** The router's incremental mode routed the touched
  nets and left every other net alone, but took the partition's 180 um nets onto Metal4 and
  Metal5, although their guides stayed on Metal1 to Metal3. With the detailed router's top layer
  set to Metal3 on the routed database it reported 5,433 violations after six minutes. With the
  top's long hold-buffer nets it moved 13 untouched nets, which the route check caught
  (``FAIL 13 nets outside the change were rerouted``). The scratch session with every other net
  held as special wiring solved all three: no untouched net moves, and both levels keep every
  layer from Via3 up.
- **Tie choice by distance.** The first layout tied the synchronizer flops' ``RESET_B`` to the
  nearest tie cell. Its net already ran about 200 um, and the noise report found a glitch of
  0.721 V against 0.619 V on two of those pins in every partition at the typical corner (0.771 V
  against 0.675 V at fast). A constant pin now goes on the tie whose net stays shortest with it
  (22 to 28 um half perimeter); the worst tied reset pin then reads 0.337 V against 0.619 V.
- **A spare that the router cannot reach.** With its neighbours held, ``spare_21_buf_2_0``
  had no access point for its output (DRT-0073). The top's ECO settings exclude it
  (``flow/hub_top/eco.tcl``).

The hold buffers
----------------

The noise report stored the hold slack of the last clock group between registers, not the
least. With that corrected, flat timing under the report's coupling bound reads four scan links
in ``u_sched`` below 0 at the fast corner on release 1.1: -0.021, -0.019, -0.014 and -0.004 ns
(``runs/flat_noise_hold.rst``). Each of their scan inputs is fed through a spare buffer in the
top's ECO. The functional paths from the same flops keep their slack (flow setup +0.513 ns).

Both runs were made by hand on release 1.1's build (``build/r11``, the layouts of run 61), with
the partition's ECO views read by the top's ECO.
