part_01: first placement of the partition
=========================================

The partition was synthesized from the RTL of the working tree (the
datapath of commit 2c9e402 and the update engine as it stood before its
first commit) and taken through the floorplan, the scan flop swap, global
placement, scan stitching, detailed placement and timing repair at SS.

============================================  ===================
Figure                                        Value
============================================  ===================
cells after synthesis                         23,299
registers                                     6,360
cell area after synthesis                     3,347 um2
macro area (16 x fakeram_256x64)              11,236 um2
outline at 52%                                171.99 x 163.08 um
cells after placement                         25,845
SLVT share after repair                       4.6%
scan chains                                   2 of 3,180 flops
placed WNS / TNS (SS, ideal clocks)           +46.3 ps / 0 ps
worst setup endpoint                          ``u_engine.entry_count[10]``
============================================  ===================

Synthesis estimated the clock missed by 9 ps with RVT alone. Placement
repair freed SLVT on 1,201 cells and closed setup with 46 ps to spare.

The flow checks failed at first, while the flow was brought up, on every
swapped scan flop::

    FAIL supply pin ur_tag\[0\]$_DFF_P_/VSS is not connected
    FAIL supply VDD: PSM-0069

The swap makes new instances, which the global connection rules reach only
when they run again. The swap and the repair step now end with
``global_connect``. Before stitching the same checks report 6,360
unconstrained endpoints (the open scan inputs), so CI runs them on the
stitched database.

==============================================  ==================  ========
Check                                           Before              After
==============================================  ==================  ========
unconnected supply pins at global placement     2 per scan flop     0
unconstrained endpoints at global placement     one per scan flop   0
==============================================  ==================  ========

The placement leaves the way channels almost empty: the capture flops and
compares gather in the band between the rows. No fence holds them in their
channel yet. The stitched netlist after global placement was proved equal to the RTL
with ``scan_en`` held low and the scan outputs removed from both sides
(``make equivalence-part``, a few seconds). Not run: clock tree, routing,
hold at FF, shift-mode timing in the flow and IR drop.
