top_02: top placed on the routed partition's views
==================================================

The top was synthesized at commit 777db5e with ``sess_part`` as a hardened
block, timed by the views of the routed partition, and placed with
``make timing-part picture-part timing-top picture-top THREADS=4`` in a clean
clone of that commit. The scan pins of the west columns (``u_part0``, 1, 4
and 5) now sit on the west edge and those of the east columns on the east
edge, where all scan outputs stood on the east edge in top_01.

============================================  ===================  ==================
Figure                                        top_01 (earlier RTL) top_02
============================================  ===================  ==================
cells after synthesis (top alone)             21,848               23,740
registers                                     5,604                6,678
placed WNS / TNS (SS, ideal clocks)           -181.6 / -189.7 ps   +52.3 / 0 ps
worst hold at SS                              +16.4 ps             +23.0 ps
global placement overflow                     0.0993               0.0993
============================================  ===================  ==================

The worst endpoint is now an input register of the request path::

    u_request.s0_data[64]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  851.3  798.9   52.3 (MET)
    u_merge.merge_word[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.9  818.3   62.6 (MET)

In the earlier run of the same floorplan (commit 849ed52), the scan outputs
of the west partitions crossed the 744 um die to the east edge through 13
buffers and missed their functional budget by up to 32.4 ps. With each chain
end on the nearest edge they no longer appear among the worst paths. The
``slow_rst_n`` path to ``upd_ready`` of top_01 is gone because the port is
now a bare flop.

In the same run the routed partition reached +60.6 ps of setup slack at SS
and +5.1 ps of hold over the SS and FF corners (the flow's own report after
extraction, not the sign-off's), with an insertion delay of 263.7 ps and a skew of
71.3 ps over 9,393 clock sinks (16 of them memory pins), 6.8% SLVT cells and
a start utilization of 51.96%. Not run on the top: clock tree, routing, the
flat timing across the hierarchy, IR drop and the sign-off.
