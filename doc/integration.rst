.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=============================
Goshen-MTT Integration Notes
=============================

1 Hand-off Views
================

``make handoff`` collects the views of the routed unit in
``build/handoff``, with a manifest of their checksums and the commit that
built them. The following table gives the views.

============ ============================================================
View         Files
============ ============================================================
GDS          ``goshen_mtt.gds``, the assembled unit with its eight slices
LEF          ``goshen_mtt.lef``, and ``mtt_slice.lef`` for the slice
Liberty      ``goshen_mtt_{ss,tt,ff}.lib`` and ``mtt_slice_{ss,tt,ff}.lib``
Netlist      ``goshen_mtt.v`` and ``mtt_slice.v``, the routed netlists
SPEF         ``goshen_mtt.spef`` and ``mtt_slice.spef``, extracted once
             with the kit's extraction rules
SDC          ``goshen_mtt.{func,shift}.sdc`` and ``mtt_slice.{func,shift}.sdc``
============ ============================================================

Flat timing of the unit needs both netlists, with the slice parasitics
read once for each of ``u_slice0`` to ``u_slice7``.

The platform memories (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_64x256``) stand in the GDS as empty cells, so the integration
merges their layouts. Each slice grid lands via pads on the memories' M4
supply pins. The pads are 96 nm tall, as the pins are, an even multiple of
M4's minimum width, which the kit deck's rule M4.W.3 flags. The slice's
sign-off leaves such markers inside a memory's pins to the memory, and the
top's counts them (the 'tool:' row of the pending list).

Each level's GDS holds only layers that the kit's layer properties list
(``make check-gds-layers``), and every cell of either routed netlist drives
a load (``make check-loads``).

Each hand-off SDC is the level's constraints for its mode with the port
budgets' clock reference resolved: it names the clock pin of the register
nearest the mean clock arrival at SS and FF in the routed layout, and
sources nothing. It therefore reads alone and means the same whether the
clocks are propagated before or after it. The following table gives the
registers (``make handoff``, build of commit d75b550).

============== ====== =================================================== ========= =========
Level          Clock  Register whose clock pin the budgets count from      Mean, SS  Mean, FF
============== ====== =================================================== ========= =========
``goshen_mtt`` clk    ``g_bst_lane[3].u_fifo.g_entry[0].stored_data[92]`` 447.8 ps  283.2 ps
``goshen_mtt`` pclk   ``u_apb.prdata[13]``                                166.4 ps  99.3 ps
``mtt_slice``  clk    ``u_context.gen_entry[7].progress[16]``             255.1 ps  145.6 ps
============== ====== =================================================== ========= =========

Both modes of a level use the same register. The mean is that of the
level's own registers, midway between early and late arrival, which the
register's arrival stands for at both corners.

``make check-handoff`` loads the hand-off views alone in a fresh timing
session (top netlist, slice Liberty, SPEF and the functional SDC) in the
usual order, the SDC and then the SPEF, with nothing set beforehand. It
reproduces the top's worst setup at SS and hold at FF of the flow's final
report within 2 ps, and fails on a hand-off SDC that sources a file or
calls the sign-off helper. The same check matches every LEF pin of the
slice to the routed DEF and to the slice cell in the hand-off GDS.

2 Pins
======

Each interface group leaves the die on one edge. The following table gives
the edges and layers.

============================== ======= ============ =========================
Group                          Edge    Layers       Order
============================== ======= ============ =========================
request ports of engines 0-7   west    M4, M6       engine 0 northmost
burst ports of engines 0-7     east    M4, M6       engine 0 northmost
update port                    south   M3, M5, M7   beside the clock pin
APB, resets, scan              south   M3, M5, M7   beside the clock pin
``clk``                        south   M7           die centre, in front of
                                                    the middle channel
============================== ======= ============ =========================

The request and burst engines abut the west and east edges, so their pins
face the block's pins with no routing between them.

3 Clock and Port Timing
=======================

The clock pin feeds an H-tree in the spine, which reaches the eight slice
clock pins with equal wire and buffers. The block's port registers are
clocked at the mean arrival of the registers behind the clock pin. The port
budgets of the specification count from that arrival:

* request and burst ports 405 ps in and out, update port 450 ps, APB 4 ns
  on ``pclk``;
* the neighbouring engines and the context engine must clock their own
  port registers at the same arrival as this block's, at SS and at FF.

The following table gives the clock arrivals after the clock pin in the
routed layouts of both levels, timed flat on their extracted parasitics
(late arrivals, ``make signoff`` build of commit d75b550). After routing,
the top's own registers are balanced to the slices' mean on the extracted
wires. The port budgets count from the mean of early and late arrival of
the top's own registers, 447.8 ps at SS and 283.2 ps at FF (section 1).

========================== ============ ============
Figure                     SS           FF
========================== ============ ============
Slice clock pins (taps)    231.5 to     165.3 to
                           234.2 ps     167.5 ps
Tap spread                 2.62 ps      2.28 ps
Top registers, mean        483.5 ps     304.7 ps
Slice registers, mean      494.6 ps     317.4 ps
All registers, mean        491.9 ps     314.3 ps
========================== ============ ============

An engine clocked earlier than this launches into the abutting port
registers before they capture, and hold then fails at any frequency.

3.1 Slice Port Budgets
----------------------

The slice abstract carries one budget for each port group, in
``signoff/mtt_slice.toml``. The budget is the top's share of the cycle,
counted from the slice's mean register arrival: the delay outside the
slice pin that the slice's own sign-off applies as input or output delay.
The slice keeps the rest of the 900 ps cycle less the 27 ps setup
uncertainty. The following table gives the split in the functional mode
and the least margin that flat timing of the routed unit finds over the
eight copies (``make slice-positions``, table in runs/slice_positions.txt,
``make signoff`` build of commit d75b550). The Goshen-MTT Specification,
section 13.2, derives the split.

================================= ======== ======== ========= ============== ==========
Group                             Way      Top      Slice     Slice side,    Least
                                           share    share     worst copy     margin
================================= ======== ======== ========= ============== ==========
requests, updates, bursts,        in       600 ps   273 ps    240.2 ps       32.8 ps
ready and events, rst_n
requests (req_ready)              out      650 ps   223 ps    201.3 ps       21.7 ps
updates (upd_ready)               out      650 ps   223 ps    194.2 ps       28.8 ps
bursts (bst_valid, bst_data,      out      650 ps   223 ps    217.6 ps       5.4 ps
bst_dst)
ready and events                  out      650 ps   223 ps    196.8 ps       26.2 ps
scan_in                           in       600 ps   273 ps    held at 0      none timed
scan_out                          out      200 ps   673 ps    596.9 ps       76.1 ps
================================= ======== ======== ========= ============== ==========

Every copy, the four mirrored ones included, keeps every group within its
budget, so one abstract serves all eight positions. In the shift mode the
same budgets leave over 9 ns, and the scan groups 3 ns at each end.

4 Power
=======

The top's supply mesh on M8 and M9 is fed from an area array of bumps
grown outward from the die centre, 36 um apart with 18 um pads,
alternating VDD and VSS. The bump positions are written by the floorplan
stage (``bumps.csv``). Static IR drop is shared as 2.0% for the top and
0.5% for a slice.

5 Resets, Scan and Modes
========================

``rst_n`` and ``presetn`` are asynchronous and active low, and the block
synchronises each itself. The functional mode holds ``scan_en`` low. In
the shift mode ``clk`` runs at 100 MHz with ``scan_en`` high, and the nine
chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 7 through
the top's own registers and chain k of each slice, and chain 8 through the
``pclk`` registers. The tester's budget is 4 ns at each end of a chain.

In the functional mode the top's constraints make setup false at the
slices' ``scan_in`` pins: with ``scan_en`` low no slice register reads
them, which the slice's equivalence proof with ``scan_en`` held low shows.
Their hold stays timed in both modes, and the shift mode times them in
full.

6 Open Items and Weaknesses
===========================

The open items stand in ``signoff/pending`` with their figures and causes.
The following list gives them as of the ``make signoff`` run of commit
d75b550 (run record r15).

* The slice's utilization at the floorplan is 60.5% against the plan's
  66%; the plan's four full-height memory columns leave the channels
  beside them short of vertical tracks at 66%.
* The die areas miss their goals: 26,019 um2 against 23,750 for the
  slice, and 267,405 um2 against 246,500 for the unit, both set by the
  slice's utilization.
* The sign-off deck's rule M4.W.3 flags the via pads on the memories' M4
  supply pins inside the slices at the top (11,098 markers), since the
  memories stand there as empty cells; the slice's own run passes the
  deck. ``make check-memory-markers`` fails on any such marker off those
  pins.

The following weaknesses are known and not changed.

* The routed ECO's own extraction reads the H-tree's trunk nets about 8%
  lighter than sign-off's (14.9 against 16.1 fF), which the top's hold
  margin of 5 ps in the ECO covers.
* ``pslverr`` of a core register's answer is the one ``pclk`` flop that
  reads the core reset before its synchroniser, so that an access that
  the reset meets just before its answer still ends with ``PSLVERR``. A
  reset that falls within that flop's setup window at the answer edge can
  give either answer, and the flop has the rest of the ``pclk`` cycle to
  settle before the APB master samples it.
* ``UPD_DONE`` takes up an update that its slice reports while an earlier
  update of the slice is still uncounted only when that one is counted,
  with the bursts then in flight, so a burst of a later pass that waits at
  a stalled port can hold the count (specification section 8).
* The testbench does not time ``UPD_DONE`` to the cycle, so a mutant of
  the top's mutant check that delays a count by a few cycles (survivor 92,
  run record r15) survives; the bench is the specification's locked copy.
* The memories are empty cells in the GDS: the platform gives only their
  LEF, Liberty and models, so their layouts must be merged at
  integration.
