eco_03: the slow reset bound within one core period, and release 1.0 withdrawn
==============================================================================

Release 1.2 lets ``upd_ready`` fall at once with ``slow_rst_n``, and its
first sign-off bounded that path to 1.4 ns, pin to pin. The top was then
SIGNOFF OPEN, because the specification bounds every asynchronous input to
one core period (943 ps). This record gives the new bound and the clean run
of ``make signoff`` at commit 8309f3e that signed off both levels under it.
The layouts are those of run record eco_02.

Cause
-----

A ``set_max_delay`` that ends at an output port is reduced by the port's
output delay, so the pin-to-pin bound of one core period left 3 ps for a
path that takes 165 ps (timer session on the routed top with the flow's
extraction, SS)::

  Startpoint: slow_rst_n (input port)
  Endpoint: upd_ready (output port clocked by slow_clk)
    83.23  164.23 ^ output5609/Y (HB1xp67_ASAP7_75t_SL)
     0.90  165.13 ^ upd_ready (out)
   943.00  943.00   max_delay
  -940.00    3.00   output external delay
                  -162.13   slack (VIOLATED)

Fix
---

The bound now ends at the output pin of the buffer that drives
``upd_ready``, found from the port's net, so it leaves the 940 ps output
budget out. It is 450 ps, which with the budget and the port's wire
(0.9 ps) keeps the 1.4 ns window that the interface gives (Resets). The
exception is a probe: without ``-probe`` the internal endpoint cut every
path through the buffer, and ``check_setup`` found ``upd_ready``
unconstrained. The pin-to-pin path from ``slow_rst_n`` is removed for setup
only, so the port's paths from the slow-side registers keep their output
budget (+220.1 ps in the same session). The core side's bound of 800 ps
holds the 380 ps budget and stays pin to pin (+66.0 ps).

::

  Startpoint: slow_rst_n (input port)
  Endpoint: output5609/Y (internal path endpoint)
    83.23  164.23 ^ output5609/Y (HB1xp67_ASAP7_75t_SL)
   450.00  450.00   max_delay
                   285.77   slack (MET)

A sign-off run of the timing checks alone (``--only
sdc,constrained,exceptions,slack`` on the build of commit bbce66c, own
output folder) passed slack (36 of 36), constrained (19 of 19) and
exceptions, and the sdc check's limits in both modes. Its only failures
were the pending rows of the old bound, which had nothing left to cover and
were removed.

======================================  ===============================  ===========================
Item                                    Before (eco_02)                  After
======================================  ===============================  ===========================
bound, ``slow_rst_n`` to ``upd_ready``  1.4 ns, pin to pin, with budget  450 ps to the output buffer
sdc, limits/func and limits/shift       FAIL (1.4 ns over 0.943 ns)      PASS
exceptions, endpoints                   18, 3,388                        19, 3,394
top's verdict                           SIGNOFF OPEN                     SIGNOFF PASS
======================================  ===============================  ===========================

Release 1.0 withdrawn
---------------------

Releases 1.0 and 1.1 have the three faults of run record eco_02, so the
tree no longer signs off, tests or hands off release 1.0. ``make
signoff-1.0`` and its project checks, the 1.0 early runs, flat timing,
models, rekey spread and starved arbiter, and CI's two 1.0 testbench runs
are gone, so CI has 11 steps. ``make handoff`` writes the views of release
1.2 alone, into ``build/handoff``, and the top's written constraints hold
the reset bounds. The 1.0 levels are still built, as the ECO's frame.

Clean run
---------

A clean clone of commit 8309f3e, with an empty build folder,
``SIGNOFF_RECORD=1 make signoff``, run beside CI: 18 of 18 steps passed in
187 minutes. The final DEFs of both ECO levels equal those of the clean
build of commit bbce66c byte for byte, so the layouts and every figure of
run record eco_02 stand. The record changed only in the top's exception
figures.

::

  SIGNOFF PASS sess_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  sdc          23 of 23 items passed, 1903 s
  PASS  constrained  19 of 19 items passed, 1902 s
  SIGNOFF PASS sess_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  exceptions: 19 with 3394 endpoints, sign-off 19 with 3394
  flat timing func ss: PASS, setup 9.7 ps (TNS 0.0), hold 13.3 ps (TNS 0.0), across the boundary setup 9.7 ps, hold 34.8 ps
  18 passed, 0 failed

=======================  ===============  ===============
Figure                   Partition        Top
=======================  ===============  ===============
setup, hold (ps)         +48.9, +13.4     +44.2, +11.9
mutants caught           29 of 30, 17/20  27 of 30, 16/20
static drop              0.60%            1.77% (VSS)
verdict                  SIGNOFF PASS     SIGNOFF PASS
=======================  ===============  ===============

The project's checks in the same run, from their logs:
``make check-withdrawn-eco`` found no instance of the withdrawn 256x128
shape in the 28 netlists and DEFs of the 1.0 levels and the ECO levels
(synthesis, detailed placement, scan stitching, clock tree and final).
``make scan-part-eco`` passed 2 of 2 chains of the partition (4,688 and
4,687 flops), and ``make scan-top-eco`` passed 18 of 18 chains of the
block, whose longest is the top's ``core_clk`` chain of 6,057 flops (the
top's ``slow_clk`` chain has 583). ``make reset-x-part-eco`` and ``make
reset-x-top-eco`` passed with no unknown output.

The chains were also followed afterwards, in the same build, from each
``scan_in`` to its ``scan_out`` through the flops' scan inputs in the
scan-stitched DEFs. They gave the same lengths as the stitching logs and
the scan shift simulation: 4,688 and 4,687 in the partition, whose two
chains hold all of its 9,375 flops, and 6,057 and 583 in the top, whose 42
other flops are the stages of its reset and clock-domain synchronizers.
The same count on the 1.0 DEFs gives release 1.0's lengths (4,689, 4,688,
6,057 and 579). The ECO's partitions hold 16 macros each and the top none,
at the places of the 1.0 final DEFs.

CI in a clean clone of the same commit with an empty HOME gave 11 passed,
0 failed in 52 minutes, beside the sign-off. The early run of the top
passed the sdc check (23 of 23) on the synthesized netlist.

Hand-off views
--------------

``make handoff`` in the same build first failed twice, and each failure
was mended in the hand-off scripts (commits e8ba11b to fd665a5). OpenROAD's
``write_sdc`` leaves out ``-probe``, and the written bound then cut the
port's paths, so the fresh reading failed with ``'output5609/Y' is not a
valid endpoint``. The flag is now written in again. The reader gives that
warning for a probe too, so the check lets it through only for a pin that a
probe bound of the same file names, and the unmended file still fails. The
box timing leaves the probe bound out, since the box has no inner pin. At
commit fd665a5 ``make -j1 handoff`` wrote the 28 views in 49 minutes
(manifest: tree clean).

The view of the top reads the path from ``core_rst_n`` to ``req_ready``
115.5 ps faster at SS than the flat netlist (74.0 ps of slack in the
netlist, 189.5 ps in the view), and ``upd_ready``'s hold 73.9 ps
optimistic. The cause was not found. The other port rows differ from
those of release 1.0 by less than 4 ps.

Not run
-------

``make rekey-spread`` and the protocol models were not run for this
change, which touches neither the RTL nor the bench.
