.. ===========================================================================
.. r12_signoff_time.rst : time of the top's whole sign-off run
.. ===========================================================================

=========================================
Run 12: Time of the Top's Whole Sign-off
=========================================

1 Cause
=======

The top's last whole run before this one (layout of commit 08fa3af) took
8 hours 10 minutes: about 2.5 hours of SDC audit in each mode, one mode
after the other, and about 3 hours of the deck. Neither that run nor
``make signoff`` could end inside a session.

The run's own scripts and logs were read on the layout of commit a9a75d2
(``--only sdc``, stopped once the cause was clear), and one timing session
was repeated by hand with its inputs. Two causes were found.

* **Sessions one at a time.** The command reserves memory for each timing
  session by the size of the top's database (22 bytes a byte) and for
  itself (60 bytes a byte), within 80% of the machine's 47 GB. The
  database held 1.61 million instances, 1.50 million of them two-site
  fillers in the spine and strips, and weighed 439 MB as the command
  writes it. One session then needed 9.7 GB beside 26 GB for the command,
  so every session, the audits included, waited for the one before,
  whatever ``-j`` allowed.
* **One search a port.** The audit of a mode searches the paths from and
  to each port bit in turn, before and after the path exceptions, on one
  core. A search from one input port took 1.8 to 2.4 s in the repeated
  session (req_data[5], req_data[700], bst_ready[3], upd_data[17],
  paddr[3]), since each visits every path end of the top; a search to an
  output port took under 10 ms. With about 1,270 input bits, that is most
  of an audit's time. It is the command's own method and is recorded here
  only.

2 Change
========

* The top's fill takes the kit's decaps before the fillers, widest first
  (commit 20d48e5). The decaps are spacers with no signal pin. The routed
  top then holds 290,000 instances, and the command's copy of its
  database weighs 143 MB: one session reserves 3.1 GB beside 8.6 GB for
  the command, and the six timing sessions, the power and the grid ran
  side by side in the next partial run.
* ``make signoff`` (scripts/signoff.sh) gives the slice's whole run and the
  top's 12 of the 15 cores, and runs the top's in the background while the
  own checks, which need neither its results nor much memory, run on the
  other three. The memory marker check, which reads the top's deck, runs
  after it.

3 Result
========

``make signoff`` ran from a clean checkout of commit 7a69536 on this
machine (15 cores, 47 GB), from 11:17:53 to 13:13:30 UTC on 2026-12-24:
1 hour 55 minutes 37 seconds (6,937 s), against the target of 6 hours.
Both levels were rebuilt from the RTL, and their layouts are the same byte
for byte as those of the build of commit 772fb24 (DEF sha256 489fbad9...
for the slice and 74c604d3... for the top). The following table gives the
split by step, as the run's own log gives it (build/signoff-log).

================================== ========== ===========================
Step                               Seconds    Note
================================== ========== ===========================
flow, both levels to GDS           525        12 threads
hand-off views                     17
slice whole sign-off, -j 12        784        SIGNOFF OPEN on goals alone
own checks beside the top's run    525        23 steps on 3 cores
top whole sign-off, -j 12          5,085      waited for after the own
                                              checks (5,610 in all); SIGNOFF
                                              OPEN on drc (tool row),
                                              levels and goals
memory marker check and its case   1          failed, see below
total                              6,937
================================== ========== ===========================

Within the top's run, each check's end, in seconds from its start, as its
report gives it: size 34, structure 52, placement 60, crossings 145,
equiv 234, bench 411, rtl 418, grid 418, coverage 438, macros 510,
parasitics 518, electrical 519, slack 526, corners 530, gatesim 681,
power 847, lvs 903, routing 1,133, ir 1,164, mutants 1,602, drc 2,977,
and the SDC audit of both modes with clocks, exceptions and constrained
5,601 to 5,603. The two audits started about 9 minutes into the run, side
by side, one core each, and so took about 84 minutes each; the deck took
about 40 minutes on 543 of the die's 2,714 windows. The audits, which are
the command's own method (section 1), are now the run's length: the rest
ended within 50 minutes. A CI run of the project started at 12:52 beside
the audits' last 21 minutes.

The memory marker check and its failing case failed in this run: the check
asked the slice's own run for a verdict of PASS, which the die-area goal
now leaves open, though that run passed its deck. Every one of the 11,213
M4.W.3 markers lay on a memory's supply pin. The check now asks for the
deck alone (commit 14b1c28); run by hand on this build it passed, and it
failed on a marker moved off the pins and on a slice report with its deck
failed.

The earlier whole run of the top (layout of commit 08fa3af) took 8 hours
10 minutes, so the top's run is now 5.2 times shorter.

4 Second Run
============

``make signoff`` ran again from a clean checkout of commit ffd166c, with
the memory marker check changed, from 13:27:39 to 15:14:54 UTC: 1 hour
47 minutes 15 seconds (6,435 s), and all 29 steps passed. The layouts and
every figure of both levels' reports were the same as in the run of
7a69536 but the bench's simulation seconds, and so was runs/signoff.csv.
The following table gives the split by step.

================================== ========== ===========================
Step                               Seconds    Note
================================== ========== ===========================
flow, both levels to GDS           426        12 threads
hand-off views                     12
slice whole sign-off, -j 12        595        SIGNOFF OPEN on goals alone
own checks beside the top's run    437        23 steps on 3 cores
top whole sign-off, -j 12          4,961      waited for after the own
                                              checks (5,393 in all); SIGNOFF
                                              OPEN on drc (tool row),
                                              levels and goals
memory marker check and its case   9          passed; 11,213 markers, all
                                              on the memories' pins
total                              6,435
================================== ========== ===========================

In the top's run the deck ended at 2,600 s and the two SDC audits at
5,380 to 5,384 s. The first run's steps took up to a quarter longer,
the flow too, before the CI run beside it had started; the cause was not
looked into.

