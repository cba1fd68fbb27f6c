# Goshen-MTT

Goshen-MTT is the host memory translation unit of an 800 Gb/s RDMA SmartNIC,
built in ASAP7 at 1.11 GHz. Eight DMA engines send requests (region key, byte
offset, length, tag) on the west edge; a request crossbar steers each by a hash
of its key to one of eight identical slice partitions, which look the request
up in their region, level-1, run and validity tables and cut it into host
bursts of at most 512 bytes; a burst crossbar returns the bursts to the engines
on the east edge. The context engine fills the tables through one update port,
and configuration and status are on 32-bit APB.

![Routed top level: eight slices around the spine](doc/pictures/goshen_mtt.png)

The design has two levels: the slice `mtt_slice` (nine SRAMs), hardened once
and placed eight times with the south row mirrored, and the top `goshen_mtt`.
The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration [doc/integration.rst](doc/integration.rst).

## State

**Not signed off.** Both levels were rebuilt from the RTL to GDS from a
clean checkout of commit 7a69536, and `make signoff` ran the sign-off
command on each level in full and every own check in 1 h 56 min
([runs/r12_signoff_time.rst](runs/r12_signoff_time.rst)). Every check of
the sign-off command passed at both levels except these:

- `mtt_slice`: SIGNOFF OPEN on its die-area goal alone, 27 checks passed
  ([runs/signoff_mtt_slice.txt](runs/signoff_mtt_slice.txt));
- `goshen_mtt`: SIGNOFF OPEN on drc (the M4.W.3 'tool:' row), on levels
  (the slice's open verdict) and on its die-area goal, 27 checks passed
  ([runs/signoff_goshen_mtt.txt](runs/signoff_goshen_mtt.txt)).

Every own check passed on that build, with its failing case, but for the
memory marker check, which failed on the slice's open verdict before it
read a marker; it now asks for the slice's deck alone (commit 14b1c28)
and passed on that build by hand. A second `make signoff`, from a clean
checkout of commit ffd166c with that change, passed all 29 of its steps in
1 h 47 min with the same layouts, verdicts and figures (run record r12),
and so did the release run from a clean checkout of commit f25c869 (tag
`v1.0`) in 2 h 1 min (run record r14).

The open items stand in [signoff/pending](signoff/pending) with their
figures and causes:

- the slice's utilization at the floorplan, 60.5% against 66%, after the
  floorplan trials of run records r06 and r09: at 66% the channels beside
  the stacked memories lack vertical tracks;
- the die areas against their goals: 26,019 um2 against 23,750 for the
  slice and 267,405 um2 against 246,500 for the top, both set by the
  slice's utilization;
- drc rule M4.W.3 at the top, a 'tool:' row: the deck reads the platform's
  memories inside the slices as empty cells, so the slice grid's via pads
  on their M4 supply pins are flagged (11,213 markers), where the slice's
  own run takes the memories as their pins and passes the deck. `make
  check-memory-markers` stands in and finds every marker on such a pin.

The four defects found before this build are fixed and tested (run record
r13): a short core or APB reset no longer replays a waiting APB access
(RTL change after the freeze, specification section 17), and a CLEAR cut
off by an APB reset stands by the rule of section 10.2; no cell of either
routed level is left without a load; the GDS holds only the kit's layers;
and the Makefile names no tool. The known weaknesses are listed in the
integration notes, section 6.

The RTL is frozen at commit f27f94a with the two changes of section 17.
The figures below come from the `make signoff` run of commit 7a69536,
whose layouts are the same byte for byte as those of commit 772fb24
(slice DEF sha256 489fbad9..., top 74c604d3...).

The following table gives each target against its measured figure.

| Target | Limit | Measured (7a69536) | Check |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 900 ps | setup +7.9 ps, hold +5.7 ps at FF in sign-off; +8.8 / +7.6 ps in the flow | sign-off slack, flow final stage |
| Core clock, top (slices as their routed views) | 900 ps | setup +36.2 ps, hold +12.0 ps at FF in sign-off; +27.2 / +11.9 ps in the flow | sign-off slack, flow final stage |
| Flat timing across both levels, extracted, func SS setup | 0 ps | +8.8 ps; across slice edges +48.1 ps | flat timing |
| Flat hold, FF, both modes | 0 ps | +7.6 ps; across slice edges +31.7 ps; scan hops +5,066.6 ps | flat timing |
| Slice ports in all eight positions | within the slice's port budgets | all eight copies, least margin 8.0 ps (bursts out, u_slice4) | slice positions |
| Sustained rate, lowest burst port | 1,000 bursts per 1,000 cycles | 1,000 | sign-off bench `workload` |
| Latency, request to first burst | at most 14 cycles | 12 | sign-off bench `latency` |
| Uniform traffic, lowest port | no bound | 436 bursts per 1,000 cycles | sign-off bench `uniform` |
| Clock insertion, clock pin to any flop, SS | at most 646 ps | 516.2 ps | clock figures |
| Skew flat / within a slice, SS | 120 / 60 ps | 49.0 / 47.7 ps | clock figures |
| Slice tap arrivals, SS and FF | within 15 ps | 1.27 ps at 230 ps, 0.92 ps at 164 ps | tap report |
| Hold buffers | under 7% of cell area | slice 4.77%, top 4.55% | cell shares |
| SLVT share | at most 28% of cells | slice 9.88%, top 10.64% | cell shares |
| Static IR drop, slice | 0.5% | 0.30% | sign-off ir |
| Static IR drop, top | 2.0% | 1.84% | sign-off ir |
| Static IR drop, top and slice together | 2.5% per rail | 2.14% | sum of the two |
| Power on the workload, slice | no bound | 34.0 mW | sign-off power |
| Power on the workload, top with its eight slices | no bound | 298.3 mW (the slices 8 x 34.0 mW, the top's own 26.3 mW) | sign-off power |
| Die area, slice | goal at most 23,750 um2 | 26,019 um2, listed | sign-off goals |
| Die area, top | goal at most 246,500 um2 | 267,405 um2, listed | sign-off goals |
| Slice utilization at the floorplan | 66% | 60.5%, listed | floorplan check |
| Channels between slices | at most 10 um | 9.9 um | floorplan check |
| Router violations | 0 | slice 0, top 0 | flow route and ECO stages |
| Slice cells (planned 39,000) | at most 117,000 synthesized | 18,194 synthesized, 25,561 placed | sign-off size |
| Top cells (planned 28,000) | at most 84,000 synthesized | 46,309 synthesized, 71,281 placed | sign-off size |
| All cells, eight slices and the top | planned 340,000 | 275,769 placed (191,506 logic cells), with 72 SRAMs | sign-off figures |
| DRC deck | no marker | slice none; top 11,213 of M4.W.3, all on the memories' supply pins inside the slices, listed as a tool row | sign-off drc, memory marker check |
| Equivalence of the routed netlists with the RTL | proved | both levels | sign-off equiv, own equivalence |
| Scan shift through every chain | no wrong bit | 8 slice chains, 9 top chains | scan shift |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 of 30 and 20 of 20, top 26 of 30 and 18 of 20 | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100% at both levels | sign-off coverage |
| `make signoff` from a clean checkout | under 6 h | 1 h 56 min (6,937 s) at 7a69536, 1 h 47 min (6,435 s) at ffd166c, 2 h 1 min (7,276 s) at f25c869 (v1.0) | run records r12, r14 |

Run records are in [runs/](runs/), with [runs/runs.csv](runs/runs.csv)
for every run that decided something;
[runs/r07_slice_routed.rst](runs/r07_slice_routed.rst) tells how the
slice was brought to a clean route.

## Release 1.0

Release 1.0 is commit f25c869, tagged `v1.0`. The tag went on it once
`make signoff` from a clean checkout of it had given the verdicts and
figures of its README: all 29 steps passed in 2 h 1 min (7,276 s), with
the same layouts byte for byte, verdicts and figures as the runs of
7a69536 and ffd166c ([runs/r14_release.rst](runs/r14_release.rst)). The
commits after the tag add that run's record and change no build input.

**Release 1.0 is not signed off.** Its layouts, verdicts and figures are
those of the State section and the table above.

`make handoff` collects its views in `build/handoff`, as the integration
notes, section 1, describe; the manifest of the release run is
[runs/handoff_manifest_v1.0.txt](runs/handoff_manifest_v1.0.txt):

- `goshen_mtt.gds`, the assembled unit with its eight slices, in which the
  platform memories stand as empty cells to be merged at integration;
- the LEF of both levels, `goshen_mtt.lef` and `mtt_slice.lef`;
- Liberty of both levels at SS, TT and FF, each corner written in a
  timing session of its own;
- the routed netlists `goshen_mtt.v` and `mtt_slice.v`, and their SPEF;
- the SDC of each level in the functional and the shift mode;
- `MANIFEST`, with the sha256 of every view and the commit that built
  them.

`make check-handoff` loads those views alone in a fresh timing session
and reproduces the top's slack of the flow's final report within 2 ps.

The following items are open in the release, each with its figure and
cause (the rows of [signoff/pending](signoff/pending)):

- slice utilization at the floorplan, 60.5% against 66%: the plan's four
  full-height memory columns leave the channels beside them short of
  vertical tracks at 66% (run records r06 and r09);
- die area against its goal, 26,019 um2 against 23,750 for the slice and
  267,405 um2 against 246,500 for the top: both outlines follow from the
  slice's utilization;
- drc rule M4.W.3 at the top, 11,213 markers, a 'tool:' row: the deck
  reads the memories inside the slices as empty cells, so the via pads on
  their M4 supply pins stand alone; the slice's own run passes the deck,
  and `make check-memory-markers` finds every marker on such a pin.

The top's levels check is open only on the slice's open verdict. The known
weaknesses of the release are in the integration notes, section 6.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the four-state reset check and the register
handshake bench, while the flow takes both levels to GDS in the
background; then the early sign-off runs on the placed layouts, the
sign-off command's placement, macro, grid, routing, constraint and slack
checks on the routed slice and its slack check on the routed top, and the
project's own checks: floorplan, loads, GDS layers, tap arrivals, flat
timing across both levels, clock figures, cell shares, the slice ports in
all eight positions, the hand-off views, scan shift and equivalence of the
routed netlists with the RTL, each with a failing case. The top's
constraint, placement, macro, grid, routing and deck checks run only in
`make signoff`. A run closes with a count of passed and failed steps. It
fills about 10 GB under `build/`, and it stops at once when fewer than
20 GB are free there.

`make final-slice final-top` builds both levels from the RTL to GDS under
`build/` (make it a link to a folder outside the checkout), with 12 threads,
since the router's results depend on the thread count. Stages are redone
when the content of their inputs changes. `make handoff` collects the
hand-off views in `build/handoff`. `make check-handoff` times the top
afresh from those views alone, against the final stage's report within
2 ps, and matches the slice's LEF pins to its routed DEF and GDS; `make
check-handoff-fails` shows it failing on a moved slack and a moved pin.

`make signoff` rebuilds every level, runs the sign-off command on each in
full with `--record`, the slice first and then the top on 12 cores in the
background beside every own check, and then the memory marker check that
stands in for the top's M4.W.3 rule. It prints each step's verdict and
time, and its logs are in `build/signoff-log`. The sign-off command
compares the locked limits only where the specification's lock folder
stands beside the checkout; elsewhere its lock check is not applicable.

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).
