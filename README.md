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

![routed top, eight partitions in two rows about the spine](runs/top_04_routed.png)

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS, 0.63 V, 100 C, partition | 943 ps | setup +55.4 ps, hold +3.7 ps (worst corner and mode) | sign-off of the partition, SIGNOFF PASS ([runs/part_04](runs/part_04.rst)) |
| Core clock, top | 943 ps | setup +61.5 ps, hold +11.8 ps (worst corner and mode) | sign-off of the top, SIGNOFF PASS ([runs/top_04](runs/top_04.rst)) |
| Flat timing of the block, both modes, SS and FF | 0 ps | worst setup +36.1 ps (func, SS), worst hold +4.7 ps (func, FF); across the boundary +36.1 ps and +25.0 ps | `make flat-timing` ([runs/top_04](runs/top_04.rst)) |
| Lookup latency, no contention | 11 cycles (12 in a rekey) | 9 (10) | bench run `latency` |
| Requests taken per 1,000 cycles offered | 1,000 | 1,000 | bench run `workload` |
| Full rekey at 90% fill, one request per cycle | 30,000 cycles | 29,056 | bench run `workload` |
| Lookups of present sessions that miss | 0 | 0 of 40,000 checked | bench run `workload` |
| Capacity | the model's | first refusal at 93.2% of 16,384 on average | `python3 model/capacity.py` (specification, Capacity) |
| Cells, block | 217,000 planned | 280,111 (8 x 32,096 + 23,343) | synthesis (specification, Size) |
| Partition utilization at start | 52% | 51.94% | `make check-utilization` |
| SLVT share | 28% | partition 4.4%, top 16.1%, block 5.6% | `make check-slvt-block` |
| Clock trunk to the partition pins | 240 ps | 208.9 to 227.0 ps | `make flat-clock` |
| Clock insertion delay, partition alone | 300 ps | 265.7 ps | `make check-clock` |
| Flat insertion delay and skew, block | 590 ps, 100 ps | 480.7 ps, 82.0 ps over 81,219 sinks | `make flat-clock` |
| Static IR drop | 1% in a partition, 2% in the top | partition 0.60%; top 1.76% on VDD and 1.78% on VSS | sign-off of each level |
| Scan chains shifted | every chain | 2 of 2 in the partition, 18 of 18 in the top | `make scan-part scan-top` |
| No control output unknown after each reset, four-state | none | none at either level | `make reset-x` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF checked | `scripts/check_withdrawn.sh` in `make ci` |
| Mutants caught, each level | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 at both levels | `make ci` |
| Line and branch coverage | 90% | partition 98.4% and 98.6%, top 98.8% and 99.0% | `make ci` |

Both levels are routed to GDS at full size and signed off. In one run of
`make signoff` from a clean checkout (run record top_04), the partition's
whole sign-off gave SIGNOFF PASS (28 checks) and the top's, with the
partitions as hardened blocks, SIGNOFF PASS (30 checks, the levels check
among them), and every project check passed: flat timing of the whole block
in both modes at SS and FF, the flat clock, scan shift, four-state reset,
SLVT, utilization, floorplan and withdrawn-shape checks. `signoff/pending`
lists no open item.

RTL is frozen from commit 924b45b on: a change to `rtl/` needs a reason from
a report, a review or a failing test, named in its commit. Both outlines
(die and core) stand in the specification (Floorplan and budgets,
Outlines).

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

The test command is `make ci`. It runs the reference model's self-check, the
testbench under the sign-off command at both levels, line and branch
coverage and mutants at both levels, the partition flow through global
placement and scan stitching with its checks, the equivalence of that
netlist with the RTL, the floorplan and withdrawn-shape checks, and the
early sign-off of both levels, and ends with a count of passed and failed
steps.

`make signoff` rebuilds both levels from the sources to GDS, runs the whole
sign-off of the partition and then of the top, and then the project's own
checks: utilization, floorplan and scan targets, the withdrawn shape, the
partition's clock and SLVT figures, the scan shift through every chain and
the four-state reset simulation at both levels, flat timing of the block in
both modes at SS and FF, the flat clock insertion delay and skew, and the
SLVT share of the block. It ends with a count of passed and failed steps,
and only a SIGNOFF PASS counts as a pass of a level.

| Command | Result |
|---|---|
| `make ci` | the checks above |
| `make signoff` | both levels to GDS, their sign-off and the checks above |
| `make part`, `make top` | each level through detailed placement, with timing and a picture |
| `make gds-part`, `make gds-top` | each level routed, with its GDS and a picture |
| `make views-part` | the partition's LEF and a Liberty view for each corner |
| `make flat-timing`, `make flat-clock` | flat timing and clock figures of the routed block |
| `make scan-part`, `make scan-top`, `make reset-x` | scan shift and four-state reset simulations |
| `make model` | the two protocol models (outside CI) |
| `python3 model/capacity.py` | the capacity figures of the specification |
| `python3 model/gen_cases.py` | the testbench's case files in `tests/cases` |

Build outputs go to `build/`. The project needs the sign-off command
`signoff` (the project's sign-off; only its SIGNOFF PASS signs a level off),
the design tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The protocol models need the Debian package
`rumur`, which `make model` installs.
