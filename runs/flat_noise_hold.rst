=======================================================
Flat hold into the partitions under the coupling bound
=======================================================

The noise report bounds the delay that coupling adds to the clock and reset nets by taking their
coupling capacitance twice on late paths and not at all on early ones ("Crosstalk on clock and
reset nets", section "Delay from coupling"). It times each level alone, where a path from a partition input
port is launched at the port delay's reference pin and gets no credit for the clock path that
launch and capture share. It therefore reported that hold (-0.040 ns at fast_flow, +0.070 ns with
the credit) and did not judge it. Here the same paths are timed flat, as real paths from the top's
registers and ports into the partitions, with the common clock path credited.

Method
======

``make flat-noise-hold`` times the top with its four partitions cell by cell, from the routed
netlists and parasitics that flat timing reads. The late and early parasitics are the noise
report's own scaled copies (``--scale-coupling 2`` and ``0``) of each level's extraction, on the
clock and reset nets that the noise report's trace lists for that level and corner (fast_flow for
the fast corner, slow_flow for the slow one). The nets that cross a partition pin are then joined
again from the scaled halves. The partition's copy is read under each of the four instances.

Both sides are read into one scene as two named sets. ``read_spef -min`` or ``-max`` starts a new
set at every file, so that of the six files a side has, only the last would count. The analysis
is on-chip variation with common path pessimism removal (``sta_crpr_enabled``), with the
functional constraints and the flat additions, and it times hold alone with the removal checks
switched off.
A "plain" session of each corner times the flow's extraction early and late alike, for the
figures without coupling.

Each session must annotate every loaded driver on both sides, show the clock nets' wire
capacitance late over early above 1 in the top, in each partition copy and on the joined nets
(1.000 in the plain sessions), and print the worst path from a register into a partition in full
with its clock reconvergence pessimism line. The check passes when every path into a partition
register from outside that partition, and every hold path between registers, keeps at least
``FLAT_NOISE_HOLD_LIMIT`` (0 ns). ``PNR_BUILD`` names the layouts, ``NOISE_BUILD`` the traced nets
(whose trace sessions run when they are missing) and ``FLAT_NOISE_BUILD`` the outputs.

Release 1.1 build
=================

``make flat-noise-hold`` with ``PNR_BUILD`` on the release 1.1 build and its own ``BUILD``, at
commit ``8542d5b`` with the target added. The traced nets, made again in that folder, equal the
release 1.1 build's own noise report byte for byte. The four sessions took 5 minutes together,
one thread each, and the scaled parasitics another minute. The plain fast session reads hold
+0.100 ns, as flat timing of the release 1.1 build does.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - fast, plain
     - fast, bounded
     - slow, plain
     - slow, bounded
   * - hold into the partitions, worst of 620 paths
     - +0.386
     - +0.303
     - +1.015
     - +0.807
   * - of which from the top's input ports (180 paths)
     - +0.512
     - +0.460
     - +1.265
     - +1.125
   * - common path credit on the worst path
     - 0.041
     - 0.115
     - 0.094
     - 0.266
   * - hold between registers
     - +0.104
     - -0.021
     - +0.268
     - +0.040
   * - hold, every path
     - +0.100
     - -0.048
     - +0.268
     - -0.054

Late over early, the clock nets' wire capacitance is 1.784 in the top, 1.945 in each partition
copy and 1.023 on the joined nets, where data nets are counted too. Every path into the partitions
keeps +0.303 ns or more with the bound, and the worst would keep +0.188 ns without its credit.
The worst four lines of the fast corner:

.. code-block:: text

   +0.3025  u_sched.down_data[23]$_DFFE_PP_/Q (register, clk_core) -> u_port0/down_data[23] -> u_port0/u_port_if.down_data_q[23]$_DFF_P_/D (clk_core)
   +0.3028  u_sched.down_data[28]$_DFFE_PP_/Q (register, clk_core) -> u_port0/down_data[28] -> u_port0/u_port_if.down_data_q[28]$_DFF_P_/D (clk_core)
   +0.3030  u_sched.down_data[3]$_DFFE_PP_/Q (register, clk_core) -> u_port0/down_data[3] -> u_port0/u_port_if.down_data_q[3]$_DFF_P_/D (clk_core)
   +0.3048  u_sched.down_data[21]$_DFFE_PP_/Q (register, clk_core) -> u_port0/down_data[21] -> u_port0/u_port_if.down_data_q[21]$_DFF_P_/D (clk_core)

The first is the endpoint of the partition's -0.040 ns. Its capture clock shares the top's
``clk_core`` tree down to ``clkbuf_6_0__f_clk_core`` with the launch:

.. code-block:: text

                       0.0500    1.0724   clock uncertainty
                      -0.1150    0.9575   clock reconvergence pessimism
                      -0.0997    0.8577   library hold time
                                 0.3025   slack (MET)

The check fails all the same, on hold between registers at the fast corner (``FLAT NOISE HOLD
FAIL: fast hold_registers_worst_ns -0.0212``). Four scan links in the scheduler are under 0 ns,
each a flop's ``Q`` to the next flop's ``SCD`` in the top, and the slow corner keeps +0.040 ns:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - fast, bounded (ns)
   * - ``u_sched.wait_header[2][144]``
     - ``u_sched.queue_header[2][1][48]``
     - -0.021
   * - ``u_sched.wait_header[2][240]``
     - ``u_sched.wait_header[2][57]``
     - -0.019
   * - ``u_sched.wait_header[2][292]``
     - ``u_sched.wait_header[2][356]``
     - -0.014
   * - ``u_sched.queue_header[3][1][68]``
     - ``u_sched.wait_header[2][241]``
     - -0.004

The same path reads -0.021 ns in the path report of the top at fast_flow in the release 1.1
build's noise report, which yet gives +0.039 ns for hold between registers. That figure is the
worst of the last clock group that its session lists (``pclk_us``), not the least of all groups.
The least of all groups in that report is -0.021 ns for the top and +0.033 ns for the partition
at fast_flow (``u_desc_queue.header_mem[4][50]`` to ``[6][50]``), against +0.039 and +0.087 ns
given, and +0.040 and +0.102 ns at slow_flow, against +0.164 and +0.184 ns. In flat timing the
worst path between registers inside a partition copy is that same one at +0.033 ns (fast,
bounded). ``SCD`` is captured only in shift mode, but the timer checks it in the functional mode
too.

Self-test
=========

``make flat-noise-hold-selftest`` passes. On the sessions above it requires the judgement to fail
with a 1 ns limit (``FLAT NOISE HOLD FAIL: fast crossing_worst_ns +0.3025, ...``, exit 1), a
session without its parasitics to stop (``input .../none/hub_top.spef is missing or empty``,
exit 2), and a bounded session that carries the plain figures to stop (``bound_ratio_top is 1.0,
so the clock nets there carry no bound``). ``make flat-noise-hold FLAT_NOISE_HOLD_LIMIT=1.0``
failed the same way, and a ``PNR_BUILD`` without layouts stopped at the first missing file.

Not covered
===========

- Shift mode, in which the scan links above are real, was not run.
- Removal and recovery, and the typical corner.
- Hold from the top's own input ports to its registers: -0.048 ns (fast) and -0.054 ns (slow)
  with the bound, ``scan_in[7]`` to ``u_regs.g_counter[11].value[30]`` (``SCD``), whose input
  delay is referenced to a clock pin in ``u_port2`` and so gets no credit either. It is printed as
  "hold, every path" and not judged.
- The ECO layouts, and the kit's maximum and minimum rules.
