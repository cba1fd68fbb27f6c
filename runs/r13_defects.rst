.. ===========================================================================
.. r13_defects.rst : handshake replay, open outputs, GDS layers, hold
.. ===========================================================================

====================================================
Run 13: Handshake Replay, Open Outputs and Top Hold
====================================================

1 Register Handshake
====================

Run record r11 had found that after a core reset of a few cycles during a
waiting APB access the core side carried the access out again, which the
Goshen-MTT Specification, section 10.1, excludes. No port of the top shows
it, so a unit bench of the handshake (tb/handshake_tb.sv, ``make
handshake``) now counts replays between the APB end and the core end: an
acknowledge with no new request since the reset, read data loaded without
an acknowledge, or a CLEAR carried out twice.

The first fix cleared the core side's request synchroniser with the APB
reset alone (commit a5a0713). A sweep of short APB reset pulses then
replayed in the same way, since the core side left the reset before the
APB side had seen a ``pclk`` edge to drop its request. The fix that
stands (commit 1a182da) sets the synchronised request with either reset,
so a new access starts only once the request has been seen low. The
following table gives the replays that the bench counts on each
commit's handshake.

============================ ============ ============ ============
Sweep                        a9a75d2      a5a0713      1a182da
============================ ============ ============ ============
core reset, 1 to 6 cycles    269 of 1440  0 of 1440    0 of 1440
short APB reset pulses       818 of 5088  818 of 5088  0 of 5088
long APB reset, CLEAR rule   0 of 98      0 of 98      0 of 98
============================ ============ ============ ============

``make handshake-fails`` applies the a9a75d2 handshake as a patch and must
see replays in both sweeps.

The main bench's core_reset and apb_reset runs were extended with each
reset alone in mid-traffic, during a waiting read and a waiting CLEAR, and
an access and a request in the first cycle after each reset. One new case
failed on the RTL: the first STATUS read after an APB reset returned
0x0000_2000, against 0x0000_2002, since the ``pclk`` copy of
``tables_ready`` was cleared by the APB reset. That copy now follows the
core reset alone (commit 1a182da), and the run passes. Section 10.2 now
states when a CLEAR cut off by an APB reset stands (at or after the fifth
``pclk`` edge of the transfer) and the model applies that rule
(``apb_reset_in_clear``). The bench's runs pass on the RTL and show no
difference on the earlier handshake, whose replay no port shows.

2 Open Outputs and GDS Layers
=============================

* Synthesis drove each top scan output's constant through a BUFx2, which
  the stitching left with an open output when it gave the port its chain.
  The stitching now removes such a buffer with its net (commit 845ee69).
  scripts/check_loads.py (``make check-loads``) fails on any cell of a
  routed level none of whose outputs is read: 9 at the top before, 0 at
  both levels after. It fails on a slice netlist with one buffer's output
  opened.
* The DEF reader streamed the placement blockages to layer 31/0, which
  the kit does not have. scripts/def_gds.py no longer writes them (commit
  71bc6bd), and scripts/check_gds_layers.py (``make check-gds-layers``)
  fails on any layer with shapes that the kit's layer properties do not
  list: one foreign layer in each level's GDS before, none after. It fails
  on the slice GDS with one shape added on 31/0.
* The Makefile names no tool: it includes tools/include.mk, which includes
  the tools' make files (commit 10978fe).

3 Hold at the Top
=================

The top rebuilt with these changes (commit 62b4a65) met hold in the flow
(+4.1 ps) and missed it in sign-off's slack check by 4.3 ps on 15 input
ports at FF, such as req_data[180] into a request skid entry. The flow's
ECO and final stage read the SDC before the extracted wires. The SDC picks
the register that the port budgets count from by the clock arrivals that
it finds, so that register and its arrival differed from sign-off's,
which reads the SDC once the wires are in. Timed with the SDC read before
the wires alone, the same path read -3.8 ps in the flow.

The ECO and the final stage now read the SDC again after the extracted
wires, and the wires after it (commit 9c5f348). The ECO also reads setup
after its slew repair, whose buffers had cost one lane path 44 ps unseen,
and takes a second round when its own changes leave setup or hold under
its margin. The top repairs hold to 5 ps there. The following table gives
the top's worst slack on each layout.

============================ ============== ============== ============== ==============
Top layout                   62b4a65        a5a0713 RTL    1a182da RTL    1a182da RTL
                                            SDC re-read    one round      two rounds
============================ ============== ============== ============== ==============
flow setup / hold, ps        +36.7 / +4.1   +19.0 / +7.6   +2.0 / +1.0    +27.2 / +11.9
sign-off setup / hold, ps    +43.3 / -4.3   +41.3 / +11.7  +12.0 / -0.7   +36.2 / +12.0
hold buffers, cell area      3.00%          4.55%          3.71%          4.24%
============================ ============== ============== ============== ==============

The sign-off figures are from ``--only slack,electrical`` runs on each
layout. The whole runs of the rebuilt design are in run record r12.
