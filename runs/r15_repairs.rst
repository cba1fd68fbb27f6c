.. ===========================================================================
.. r15_repairs.rst : UPD_DONE, APB reset view, hand-off SDC, keep-outs
.. ===========================================================================

==============================================================
Run 15: UPD_DONE per Engine, APB Reset View and Hand-off SDC
==============================================================

1 UPD_DONE
==========

The bench's ``updates`` test now holds a burst of each of slices 0 to 6
at a stalled port while engine 1, the one engine still ready, takes later
bursts of the same slices, and then writes the updates. On the RTL of
commit c0b0d79 it failed with 'UPD_DONE of slice 0 advanced to 12 while
its burst waited at port 2', seven errors, one for each slice. The
tracker compared one count of the bursts that its slice made with one
count of that slice's bursts delivered at any port, and bursts of one
slice keep their order only towards one engine, so later bursts at a
ready port completed the count.

The tracker now follows the slice's bursts to each engine on their own
(commit 4c08c98): bursts in flight to each engine, and at the snapshot
the bursts ahead for each engine, counted off by deliveries to that
engine and stopping at zero. No count can wrap. The bench passes all 16
runs. A probe on the bench's ``updates``, ``random``, ``stalls`` and
``workload`` runs timed every count against the bursts of its slice that
were in flight when the slice reported the update: every update not
grouped behind an earlier uncounted one was counted two ``clk`` cycles
after the last of those bursts left the burst ports, or three cycles
after the report where none was, as specification section 8 now states.

2 APB View of the Core Reset
============================

The ``pclk`` copy of the core reset asserts at any time and reached the
D pins of the APB state machine, the request to the core, ``pready``,
``pslverr`` and ``prdata`` by different paths. A split at one edge could
leave the request high outside CORE, after which the core side, set by
its own reset to wait for the request to fall, never answered again and
every APB access waited. No zero-delay simulation shows the split.

The transfer control and STATUS now read a synchronised copy of the core
reset, from a catch flop cleared at once by ``rst_n`` and two stages, and
the request falls in every state but CORE (commits 988b329 and d75b550).
The register handshake bench (``make handshake``) decided the details.
The following table gives its errors for each arrangement tried.

======================================================== ===============
Arrangement                                              Bench errors
======================================================== ===============
state from the reset synchroniser's output and two more  460
stages, error bit synchronised too
the same, error bit reading the reset at once            64 (first reads
                                                         after a reset)
state from a catch flop and two stages, error bit        396 (accesses
synchronised too                                         cut just before
                                                         their answer)
state from a catch flop and two stages, error bit        0
reading the reset at once (adopted)
======================================================== ===============

The bench counts an access as cut whenever ``rst_n`` falls before the
edge that answers it and then asks for ``PSLVERR``, so the error bit of a
core answer is the one flop that reads the reset at once. A state copy
released at the fourth ``pclk`` edge after ``rst_n`` rises answered the
bench's first read after a short reset with ``PSLVERR``. With the catch
flop it is released at the third edge.

The first build shared the reset synchroniser's first stage with the
state copy, and sign-off's crossing check failed it: 'stage 1 of 2
(u_apb.u_core_reset.first_stage) must feed one flip-flop of its own clock
and nothing else'. The catch flop of its own (commit d75b550) passes the
check, which lists it under ``rst_n``.

3 Hand-off SDC
==============

The hand-off SDC now names the register whose clock pin the port budgets
count from and sources nothing (commit ce9fb52). The hand-off check reads
it in a fresh session in the usual order. The following table gives the
top's slack from the hand-off views (commit d75b550's layout).

=============================================== ========== ==========
SDC read                                        Setup, SS  Hold, FF
=============================================== ========== ==========
the flow's final report (helper, tree built)    +34.1 ps   +12.5 ps
hand-off SDC                                    +34.07 ps  +12.53 ps
former hand-off SDC (the sign-off constraints)  -347.72 ps -238.46 ps
=============================================== ========== ==========

4 Slice Keep-outs
=================

The slice's corner keep-out boxes stand at each column's west corner with
no orientation test (commit 4cff634). The slice rebuilt from synthesis
with the changed scripts gave the same DEF and GDS byte for byte (sha256
489fbad99ae48cb0 and f78c1d9119ef1a08).

5 Layout and Sign-off
=====================

The slice's layout did not change. The top was rebuilt from synthesis
with the repaired RTL, and ``make signoff`` ran from a clean checkout of
commit d75b550 with the specification's lock folder beside it, from 07:02
to 09:00 UTC on 2026-12-25: 1 hour 57 minutes (7,040 s), all 29 steps
passed. The rebuilt layouts were the same byte for byte as those of the
working build (top DEF sha256 b8d2ccf3352b8bd4, GDS df3a0a0399208c76).
The slice's run ended SIGNOFF OPEN on its die-area goal alone (27
passed, 981 s) and the top's SIGNOFF OPEN on drc (the M4.W.3 'tool:' row,
11,098 markers, every one on a memory's supply pin as ``make
check-memory-markers`` found), levels and goals (27 passed, 4,741 s). The
following table compares the top with the release run of v1.0 (run
record r14).

================================== ================= =================
Figure                             f25c869 (v1.0)    d75b550
================================== ================= =================
synthesized cells                  46,309            47,456
placed cells                       71,281            73,841
flow final, setup SS / hold FF     +27.2 / +11.9 ps  +34.1 / +12.5 ps
sign-off, setup SS / hold FF       +36.2 / +12.0 ps  +40.7 / +12.0 ps
flat, func SS setup / FF hold      +8.8 / +7.6 ps    +8.8 / +7.6 ps
flat, across slice edges           +48.1 / +31.7 ps  +66.5 / +34.5 ps
skew flat, SS                      49.0 ps           58.8 ps
insertion, SS                      516.2 ps          519.8 ps
tap spread, SS / FF                1.27 / 0.92 ps    2.62 / 2.28 ps
slice ports, least margin          8.0 ps            5.4 ps
hold buffers / SLVT, top           4.55% / 10.64%    4.43% / 11.38%
IR drop, top                       1.84%             1.84%
power, top with its slices         298.3 mW          299.8 mW
M4.W.3 markers (tool row)          11,213            11,098
mutants caught, all / control      26 of 30, 18/20   26 of 30, 18/20
================================== ================= =================

The repairs add about 1,150 synthesized cells, most in the tracker. The
flat skew grew because the top's own registers sit 11.1 ps below the
slices' mean at SS (1.6 ps in the release build); every clock figure stays within its
limit.

The top's mutant check left four survivors of 30 and two of 20 in
control, as before. One is in the new tracker: survivor 92 holds
``pending`` high in the logic of ``waiting`` of slice 0's tracker, which
takes an extra empty snapshot after a count and delays later counts by a
few cycles. The bench, the specification's locked copy, does not time
``UPD_DONE`` to the cycle, so it survives; the project adds no case to a
locked bench. The other survivors lie in the slice's event groups, the
APB reset synchroniser, the table clear, the handshake reset and a
level-1 bank select.

6 Not Run
=========

The hand-off views were checked by ``make check-handoff``; no timing tool
other than the flow's was run on them. The probe of section 1 was a
scratch module beside the bench and is not part of the repository.
