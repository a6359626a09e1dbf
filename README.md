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

Release 1.2 is the release on offer, signed off at commit 8309f3e. It
mends three faults of the earlier releases:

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

The mends stand as patches 04 to 06 in `eco/`, after those of the slot
arbiter (01 to 03), and both levels are laid out again in their 1.0 frames:
outline, pins and pin order, macros and partitions, taps and supply grid
(run record eco_02). Each level is judged by its own configuration
(`signoff/sess_part_eco.toml`, `signoff/sess_top_eco.toml`) with the locked
limits and a [frozen] table against the 1.0 routed database. The bounds of
the ready outputs on their reset pins stand in
`constraints/sess_top_eco.resets.sdc`, within one core period (run record
eco_03). In a clean clone of commit 8309f3e, `SIGNOFF_RECORD=1 make signoff`
passed all 18 steps in 187 minutes, beside a CI run, with SIGNOFF PASS at
the partition (28 checks) and the top (29 checks), and every project check
passed on the ECO layout. The figures it wrote are those of
`runs/signoff.csv`. In the same build, `make handoff` at commit fd665a5,
whose changes since 8309f3e are in the hand-off scripts alone, wrote the 28
views of release 1.2 (integration notes, Hand-off views).

## Targets and results

Figures of release 1.2, from the clean run of commit 8309f3e unless a run is
named. Timing and drop figures rest on the memory's typical view, derated by
10% (integration notes, Figures on the typical memory model), and are
estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, partition | 943 ps | estimate: setup +48.9 ps, hold +13.4 ps (worst corner and mode) | sign-off of the ECO partition, SIGNOFF PASS |
| Core clock, top | 943 ps | estimate: setup +44.2 ps, hold +11.9 ps (worst corner and mode) | sign-off of the ECO top, SIGNOFF PASS |
| Flat timing of the block, both modes, SS and FF | 0 ps | estimate: worst setup +9.7 ps (func, SS, across the boundary), worst hold +13.3 ps (SS) | `make flat-timing-eco` |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 with the engine idle, 9 to 10 with it busy; 9 to 11 in a rekey; as the model gives | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Lookups completed by one partition, single flow | one a cycle (one in two in a rekey) | 10 in 10 idle and under host inserts, 5 in 10 during the walk, 10 in 10 once its old buckets are passed | bench run `single_flow` |
| Rekey under one host update in every slow cycle into one partition | the walk ends | cursor 128 buckets in 10,000 cycles with 371 deletes answered, flip after the stream | bench run `mover` |
| Ports at the first edge after a reset pulse that held no edge | closed | closed on both ports at every phase tried, for a pulse that falls at least 0.8 ns (core) or 1.4 ns (slow) before the edge | bench run `reset_core`, `constraints/sess_top_eco.resets.sdc` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | workload case set 27,691; over 204 case sets, run on the RTL of release 1.1, which has the same engine for these cases: up to 33,021, 25 over, 10 never flip (open) | bench run `workload`, `make rekey-spread` ([runs/rekey_03](runs/rekey_03.rst)) |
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

## Earlier releases

Releases 1.0 and 1.1 have the three faults that release 1.2 mends, so they
are history only and no target, CI step or hand-off of this tree judges or
delivers them. Release 1.0 is commit 9937e3d, where `make signoff` builds
it and gave SIGNOFF PASS at both levels under the release bars, and `make
handoff` writes its views (run record release_1_0). Release 1.1, a
functional ECO of the partition on the 1.0 layouts (patches 01 to 03), is
commit ab2c90e, where `SIGNOFF_RELEASE=1 make signoff` signs it off (run
record release_1_1).

The 1.0 levels are still built from `rtl/` by `make gds-part views-part
gds-top`, because the ECO levels take them as their frame and start. Files
of the earlier releases that release 1.2 no longer needs stay in the tree,
outside the build and CI. The 1.0 configurations `signoff/sess_part.toml`
and `signoff/sess_top.toml` ran as `make signoff-1.0` up to commit d2409f1,
which also wrote the 1.0 views by `make handoff`. The top's ECO on its 1.0
routed layout (`flow/eco_top.tcl`, `flow/eco_start.tcl`) runs at commit
ab2c90e.

## Open items

`signoff/pending` lists what is not met, with its figures:

- `rekey_bound`: the rekey bound is not met on every seed. Release 1.2
  keeps the slot arbiter and engine of release 1.1, with which 25 of 204
  case sets took longer than 30,000 cycles and 10 never reached the flip
  (run record rekey_03; `make rekey-spread` was not run again for 1.2, whose
  engine changes only while host updates arrive during a walk, which these
  case sets do not send). Six engine designs, measured in the model (run
  records rekey_02 and rekey_03), end almost every rekey but still miss the
  bound, because the partitions that the shard hash fills to 96 or 97% need
  long walks.
- `drc_windows`: the top's DRC check draws 615 of its 3,075 windows in each
  run, so about half of the die has not been drawn (run records
  release_1_0, release_1_1 and eco_02).

While one partition receives a lookup in every cycle, its update engine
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
ECO partition's flow through global placement and scan stitching with its
checks and the equivalence of that netlist with the patched RTL, and the
early sign-off of both ECO levels, and ends with a count of passed and
failed steps. After the copy it runs four chains side by side: the mutants
of each ECO level, the benches and coverage, and the model's self-check
with the flow and early runs. An early run gives SIGNOFF PARTIAL, which
passes its step. In a clean clone of commit 8309f3e with an empty HOME it
gave 11 passed, 0 failed in 52 minutes, run beside a whole `make signoff`.
Alone, at commit de1ba0a, it gave the same in 44 minutes, most of them in
the partition's mutants.

`make signoff` rebuilds the 1.0 databases from the frozen sources, builds
the ECO levels on them, runs the whole sign-off of the ECO partition and
then of the ECO top, and the project's own checks on the ECO layout:
utilization, floorplan and scan targets, the withdrawn shape, the
partition's clock and SLVT figures, the scan shift through every chain and
the four-state reset simulation at both levels, flat timing of the block in
both modes at SS and FF, the flat clock insertion delay and skew, the SLVT
share of the block and the exceptions listing. `SIGNOFF_RELEASE=1` judges
each level by the release bars. It ends with a count of passed and failed
steps, and only a SIGNOFF PASS counts as a pass of a level.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make signoff` | release 1.2 to GDS, its sign-off and the checks above |
| `make eco-tree` | the sources with the patches of `eco/` applied, in `build/eco/tree` |
| `make gds-part-eco views-part-eco gds-top-eco` | the ECO levels on the 1.0 databases |
| `make gds-part views-part gds-top` | the 1.0 levels, the ECO's frame, routed, with GDS, pictures and the partition's views |
| `make flat-timing-eco`, `make flat-clock-eco` | flat timing and clock figures of the routed ECO block |
| `make scan-part-eco`, `make scan-top-eco`, `make reset-x-eco` | scan shift and four-state reset simulations of release 1.2 |
| `make model` | the two protocol models (outside CI) |
| `make rekey-spread` | the bench's workload on the case sets of 204 seeds, with each rekey's cycles (outside CI) |
| `make exceptions-eco` | every exception of the ECO top with its endpoints, against its sign-off |
| `make starve-lookups` | the single-flow floors shown failing on a patched slot arbiter |
| `make handoff` | the hand-off views of release 1.2 in `build/handoff`, from the routed ECO databases (integration notes, Hand-off views) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/rekey_study.py` | the rekey study of the model and its engine variants (run record rekey_03) |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
