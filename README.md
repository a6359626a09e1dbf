# Beysehir-SESS session cache

The session cache of one firewall packet pipeline. It holds 16,384 IPv4
sessions, each a 112-bit key (5-tuple and zone) with a 16-bit handle, in
eight identical hardened partitions (`sess_part`) under a top (`sess_top`),
and answers one lookup per cycle of a 943 ps core clock at the slow corner of
ASAP7. Entries are placed by a keyed Toeplitz hash in two cuckoo sub-tables
of 256 buckets by four ways, held in 16 `fakeram_256x64` macros in each
partition (128 in the block). The hash seed can be replaced in service: the
partitions then move every entry to its place under the new seed while
lookups keep finding every present session.

![routed top of release 1.2, eight partitions in two rows about the spine](runs/top_06_routed.png)

## Release 1.2

Release 1.2 is built from commit bbce66c. It mends three faults that
releases 1.0 and 1.1 have:

- A stream of host updates into one partition held its mover off, so a
  rekey under such a stream never ended. The mover now has a turn after
  each host update taken during its walk (specification, Update engine
  implementation).
- A request or update offered at the first edge after a reset pulse that
  held no edge of its clock was taken and never answered. `req_ready` and
  `upd_ready` now fall with their reset pins (interface, Resets).
- A reset asserted just before an edge could make a queue pointer advance
  over an entry that was not written, so that an old update ran again or
  an old response reached the host. No queue pointer or entry clock gate
  takes a reset's assertion now (specification, Resets).

The mends stand as patches 04 to 06 in `eco/`, after those of release 1.1,
and both levels are laid out again in their 1.0 frames: outline, pins and
pin order, macros and partitions, taps and supply grid (run record eco_02).
Each level is judged by its own configuration (`signoff/sess_part_eco.toml`,
`signoff/sess_top_eco.toml`) with the locked limits and a [frozen] table
against the 1.0 routed database. In a clean clone of commit bbce66c,
`SIGNOFF_RECORD=1 make signoff` ran all 18 steps in 197 minutes, beside a
CI run. The partition gave SIGNOFF PASS (28 checks). The top gave SIGNOFF
OPEN (28 checks passed), open only on the bound of the path from
`slow_rst_n` to `upd_ready` (Open items), so that step counts as failed and
the top is not signed off in this release. The exceptions listing failed
because it counted the exceptions of the file that both modes read twice.
With the count mended (the following commit), `make exceptions-eco` on the
same build gave 18 exceptions with 3,388 endpoints, as the sign-off does.
Every other project check passed on the release 1.2 layout. The figures
it wrote are those of `runs/signoff.csv`. `make handoff` was not run for
release 1.2.

## Targets and results

Figures of release 1.2, from the clean run of commit bbce66c unless a run is
named. Timing and drop figures rest on the memory's typical view, derated by
10% (integration notes, Figures on the typical memory model), and are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, partition | 943 ps | estimate: setup +48.9 ps, hold +13.4 ps (worst corner and mode) | sign-off of the ECO partition, SIGNOFF PASS |
| Core clock, top | 943 ps | estimate: setup +44.2 ps, hold +11.9 ps (worst corner and mode) | sign-off of the ECO top, SIGNOFF OPEN |
| Flat timing of the block, both modes, SS and FF | 0 ps | estimate: worst setup +9.7 ps (func, SS, across the boundary), worst hold +13.3 ps (SS) | `make flat-timing-eco` |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 with the engine idle, 9 to 10 with it busy; 9 to 11 in a rekey; as the model gives | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Lookups completed by one partition, single flow | one a cycle (one in two in a rekey) | 10 in 10 idle and under host inserts, 5 in 10 during the walk, 10 in 10 once its old buckets are passed | bench run `single_flow` |
| Rekey under one host update in every slow cycle into one partition | the walk ends | cursor 128 buckets in 10,000 cycles with 371 deletes answered, flip after the stream (release 1.1: 0 buckets) | bench run `mover` |
| Ports at the first edge after a reset pulse that held no edge | closed | closed on both ports at every phase tried, for a pulse that falls at least 0.8 ns (core) or 1.4 ns (slow) before the edge | bench run `reset_core`, `constraints/sess_top_eco.resets.sdc` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | workload case set 27,691, as in release 1.1; over 204 case sets (release 1.1, not run again): up to 33,021, 25 over, 10 never flip (open) | bench run `workload`, `make rekey-spread` ([runs/rekey_03](runs/rekey_03.rst)) |
| Lookups of present sessions that miss | 0 | 0 in every case set | bench run `workload`, `make rekey-spread` (release 1.1) |
| Capacity | the model's | first refusal at 93.2% of 16,384 on average; three partition fills refuse at the model's entry | `python3 model/capacity.py`, bench run `fill` |
| Cells, block | 217,000 planned | 290,784 (8 x 33,441 + 23,256) | synthesis (specification, Size) |
| Outlines | 30,700 to 30,900 um2, 300,500 to 301,800 um2 | 30,834 um2, 300,643 um2, both kept from 1.0 | sign-off goals, [frozen] |
| Channels between partitions | 12 um | 11.61 um | `make check-floorplan-top-eco` |
| Partition utilization at start | 52% at freeze | 52.30% (reported, the outline is fixed) | `make check-utilization-eco` |
| SLVT share | 28% | partition 10.8%, top 26.8%, block 12.2% | `make check-slvt-block-eco` |
| Clock insertion delay, partition alone | 300 ps | 256.6 ps | `make check-clock-eco` |
| Flat insertion delay and skew, block | 590 ps, 100 ps | 465.6 ps, 84.7 ps over 81,203 sinks | `make flat-clock-eco` |
| Scan chains shifted | every chain | every chain of both ECO levels | `make scan-part-eco scan-top-eco` |
| No control output unknown after each reset, four-state | none | none at either level | `make reset-x-eco` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF of the 1.0 start and the ECO levels | `make check-withdrawn-eco` |
| Mutants caught | 85% of 30, 70% of 20 | partition 29 of 30 and 17 of 20, top 27 of 30 and 16 of 20 | sign-off of each ECO level |
| Line and branch coverage | 90% | partition 99.2% and 98.9%, top 99.4% and 99.2% | sign-off of each ECO level |
| Static IR drop | 1% in a partition, 2% in the top | estimate: partition 0.60%, top 1.62% (VDD) and 1.77% (VSS) | sign-off of each ECO level |

## Release 1.1

Release 1.1 is commit ab2c90e. It is a functional ECO of the partition on
the layouts of release 1.0: the slot arbiter keeps the SRAMs for lookups
that follow each other and lets a lookup that arrives alone wait one cycle
for the update engine, and a lookup during a rekey leaves out its old read
once the mover has passed its old buckets (patches 01 to 03). The top kept
its 1.0 layout and took the ECO partition's views. Its ECO on the routed
layout (`flow/eco_top.tcl`, `flow/eco_start.tcl`) is outside the build now
and runs at that commit. In a clean clone of it, `SIGNOFF_RELEASE=1 make
signoff` passed all 18 steps with SIGNOFF PASS at both ECO levels (run
record release_1_1). Release 1.1 has the three faults that release 1.2
mends.

## Release 1.0

Release 1.0 is commit 9937e3d. In a clean clone of it `make signoff` (now
`make signoff-1.0`) passed
all 17 steps and the release bars gave SIGNOFF PASS at both levels
(partition setup +55.4 ps and hold +12.0 ps, top +95.1 ps and +11.2 ps),
and `make handoff` built its views (run record release_1_0). It does not
meet the single-flow lookup rates of the requirements (8 lookups in 9 cycles
under host inserts, 4 in 9 during the walk), nor the rekey bound (7 of 24
case sets over 30,000 cycles, four seeds of 260 never flip). Its databases
are still built by `make gds-part views-part gds-top` and judged by
`make signoff-1.0` and the configurations `signoff/sess_part.toml` and
`signoff/sess_top.toml`. On the 1.0 databases of the clean build of
release 1.1's commit, both configurations gave SIGNOFF PASS under the
release bars again (partition 28 checks, top 29; run record release_1_1).
Release 1.0 has the three faults that release 1.2 mends.

## Open items

`signoff/pending` lists what is not met, with its figures:

- `sess_top_eco:sdc:limits/func` and `limits/shift` (release 1.2, with the
  rows of the early run): `upd_ready` must fall at once with `slow_rst_n`,
  but the port's output budget of 940 ps leaves the path from the pin 3 ps
  under the specification's bound of one core period on asynchronous
  inputs, and it takes about 190 ps. `constraints/sess_top_eco.resets.sdc`
  bounds it to 1.4 ns, which the sign-off's limit refuses, so the top gives
  SIGNOFF OPEN. The bound is what the interface states: a pulse that falls
  less than 1.4 ns before a slow edge (0.8 ns before a core edge) can leave
  the port open at that edge, and a transfer taken there is lost.
- `rekey_bound` (releases 1.0 to 1.2): the rekey bound is not met on every
  seed. Release 1.1 brings the cycles per engine slot from 2.02 to 1.925,
  but the engine is that of 1.0: 25 of 204 case sets take longer than
  30,000 cycles and 10 never reach the flip. Three engine designs measured
  in the model (run record rekey_03), after the three of release 1.0 (run
  record rekey_02), end almost every rekey but still miss the bound, because
  the partitions that the shard hash fills to 96 or 97% need long walks.
  Release 1.2 changes the engine only while host updates arrive during a
  walk, which the rekey runs do not send, so no release meets the rekey
  target of the requirements.
- `drc_windows` (releases 1.0 to 1.2): the top's DRC check draws 615 of its
  3,075 windows in each run, so about half of the die has not been drawn
  (run records release_1_0, release_1_1 and eco_02).

The single-flow lookup rates, open in release 1.0, are met since release
1.1. While one partition receives a lookup in every cycle, its update engine
gets no SRAM cycle, so every update of the block and a rekey wait for the
first gap (interface, Latency and rate; design review, row 20).

RTL is frozen from commit 924b45b on: the RTL of releases 1.1 and 1.2 is the
patched copy, and `rtl/` keeps release 1.0. Both outlines (die and core)
stand in the specification (Floorplan and budgets, Outlines).

## Documents

- `doc/specification.rst`: function, tables, update engine, pipeline,
  capacity, resets, floorplan and budgets
- `doc/interface.rst`: ports, words, status, ordering and resets
- `doc/design_review.rst`: the review of the architecture and its cases
- `doc/integration.rst`: clocks, port budgets, memories, power and scan for
  chip integration
- `doc/rebank.rst`: the memory shapes and counts chosen
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the design tools, their versions and which runs each step

## Building and testing

The test command is `make ci`. It makes the patched copy of the sources,
runs the reference model's self-check, the testbench under the sign-off
command at both ECO levels with line and branch coverage and mutants, the
testbench of the 1.0 configurations, the ECO partition's flow through
global placement and scan stitching with its checks and the equivalence of
that netlist with the patched RTL, and the early sign-off of both ECO
levels, and ends with a count of passed and failed steps. After the copy it
runs four chains side by side: the mutants of each ECO level, the benches
and coverage, and the model's self-check with the flow and early runs. In
a clean clone of commit bbce66c with an empty HOME it gave 13 passed, 0
failed in 76 minutes, run beside a whole `make signoff`. Alone, at commit
638dbfb, it took 19 minutes. The early run of the ECO top is SIGNOFF
PARTIAL with the slow reset bound open (Open items), which passes the
step.

`make signoff` rebuilds the 1.0 databases from the frozen sources, builds
the ECO levels on them, runs the whole sign-off of the ECO partition and
then of the ECO top, and the project's own checks on the ECO layout:
utilization, floorplan and scan targets, the withdrawn shape, the
partition's clock and SLVT figures, the scan shift through every chain and
the four-state reset simulation at both levels, flat timing of the block in
both modes at SS and FF, the flat clock insertion delay and skew, the SLVT
share of the block and the exceptions listing. `SIGNOFF_RELEASE=1` judges
each level by the release bars. It ends with a count of passed and failed
steps, and only a SIGNOFF PASS counts as a pass of a level. `make
signoff-1.0` does the same for release 1.0.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make signoff`, `make signoff-1.0` | release 1.2 or 1.0 to GDS, its sign-off and the checks above |
| `make eco-tree` | the sources with the patches of `eco/` applied, in `build/eco/tree` |
| `make gds-part-eco views-part-eco gds-top-eco` | the ECO levels on the 1.0 databases |
| `make part`, `make top` | each 1.0 level through detailed placement, with timing and a picture |
| `make gds-part`, `make gds-top` | each 1.0 level routed, with its GDS and a picture |
| `make views-part` | the 1.0 partition's LEF and a Liberty view for each corner |
| `make flat-timing-eco`, `make flat-clock-eco` | flat timing and clock figures of the routed ECO block (`make flat-timing`, `make flat-clock` for 1.0) |
| `make scan-part-eco`, `make scan-top-eco`, `make reset-x-eco` | scan shift and four-state reset simulations of release 1.2 |
| `make model`, `make model-1.0` | the two protocol models of each release (outside CI) |
| `make rekey-spread`, `make rekey-spread-1.0` | the bench's workload on case sets of other seeds (204 for 1.2, 24 for 1.0), with each rekey's cycles (outside CI) |
| `make exceptions-eco` | every exception of the ECO top with its endpoints, against its sign-off |
| `make starve-lookups` | the single-flow floors shown failing on a patched slot arbiter |
| `make handoff` | the hand-off views of both releases from the routed databases (integration notes, Hand-off views) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/rekey_study.py` | the rekey study of the model and its engine variants (run record rekey_03) |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
