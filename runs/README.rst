Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner (SS) in functional mode, after detailed placement with ideal
clocks, 5% OCV, 10% on the memories and 28 ps of setup uncertainty. Hold is
the worst hold slack at SS with ideal clocks. Overflow is that of global
placement. Area is the core area. For a routed row the slacks are those of
sign-off, on extracted wires with propagated clocks, and hold is the worst
over all corners and both modes. DRC counts the markers of the kit's deck
in the GDS.

==========  =========  ======================  ========  ========  =========  ========  ==========  ============
Run         Level      Stage reached           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)
==========  =========  ======================  ========  ========  =========  ========  ==========  ============
part_01     sess_part  detailed placement      +46.3     0         +25.9      0.0995    not routed  28,048
top_01      sess_top   detailed placement      -181.6    -189.7    +16.4      0.0993    not routed  277,018
part_eq_01  sess_part  equivalence, stitched
part_02     sess_part  GDS, sign-off           +65.8     0         -3.2       not kept  GDS broken  30,556
part_03     sess_part  GDS, sign-off           +86.3     0         +4.1       0.0986    0           30,556
top_02      sess_top   detailed placement      +52.3     0         +23.0      0.0993    not routed  298,716
part_04     sess_part  GDS, sign-off PASS      +55.4     0         +3.7       0.0996    0           30,741
top_03      sess_top   GDS, sign-off           below                          0.0986    0           301,167
top_04      sess_top   GDS, sign-off PASS      +61.5     0         +11.8      0.0991    0           301,167
part_05     sess_part  GDS, sign-off PASS      +55.4     0         +12.0      0.0996    0           30,741
top_05      sess_top   GDS, sign-off PASS      +95.1     0         +11.2      0.0991    0           300,643
eco_01      sess_part  ECO, sign-off PASS      +68.4     0         +13.5      0.0995    0           30,741
eco_01      sess_top   ECO, sign-off PASS      +26.3     0         +10.1      not run   0           300,643
eco_02      sess_part  ECO, sign-off PASS      +48.9     0         +13.4      0.0998    0           30,741
eco_02      sess_top   ECO, sign-off OPEN      +44.2     0         +11.9      0.0978    0           300,643
eco_03      sess_part  ECO, sign-off PASS      +48.9     0         +13.4      0.0998    0           30,741
eco_03      sess_top   ECO, sign-off PASS      +44.2     0         +11.9      0.0978    0           300,643
==========  =========  ======================  ========  ========  =========  ========  ==========  ============

The records are ``part_01.rst`` and ``top_01.rst``, with a picture of each
placed level. ``part_eq_01.rst`` records the equivalence check of the
stitched partition, which has no figures in this table. ``part_02.rst`` and
``part_03.rst`` record the first routed layouts and their whole sign-off
runs, and ``part_03_routed.png`` is the layout of ``part_03``. ``top_02.rst``
records the top placed on the views of the routed partition.
``part_04.rst`` records the rebuilt partition whose whole sign-off passed,
with ``part_04_routed.png``, and ``top_03.rst`` the first routed top, its
flat checks and its whole sign-off, with ``top_03_routed.png``.
``top_04.rst`` records the top on the bump-pad grid with its ECO stage, whose
whole sign-off passed in a run of ``make signoff`` from a clean checkout,
with ``top_04_routed.png``. ``part_05.rst`` records the partition with its
ECO stage on the routed layout, with ``part_05_routed.png``, and
``top_05.rst`` the top with channels within 12 um and a balanced clock
trunk, both signed off in one clean run of ``make signoff``, with
``top_05_routed.png``. ``rekey_01.rst`` measures the rekey over many seeds
in the model and the bench, and ``rekey_02.rst`` records three attempts at
its bound; neither has a row in this table. ``release_1_0.rst`` records the
release run of commit 9937e3d (the layouts of part_05 and top_05) with its
release verdicts, the hand-off views and the top's further DRC draws.
``rekey_03.rst`` measures the slot arbiter of release 1.1 in the bench over
204 case sets and three engine designs in the model. ``eco_01.rst``
records the ECO layouts of release 1.1 on the 1.0 databases, with
``part_06_routed.png``, whose rows give the figures of the ECO levels'
release run, and ``release_1_1.rst`` the release run of commit ab2c90e.
``eco_02.rst`` records release 1.2, both levels laid out again in their 1.0
frames with three mends, signed off in a clean run of ``make signoff``,
with ``part_07_routed.png`` and ``top_06_routed.png``. ``eco_03.rst``
records the slow reset bound within one core period, under which the same
layouts gave SIGNOFF PASS at both levels in a clean run of ``make signoff``,
and the hand-off views of release 1.2.
Area here is
the core area; the routed top's row counts the die, with the partitions.
