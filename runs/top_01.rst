top_01: first placement of the top
==================================

The top was synthesized from the RTL of the working tree with ``sess_part``
as a hardened block, timed by the SS view written from part_01, and placed
in a 744.01 x 372.33 um outline with the eight partitions in two rows.

============================================  ===================
Figure                                        Value
============================================  ===================
cells after synthesis (top alone)             21,848
registers                                     5,604
cells after placement                         26,438
SLVT share after repair                       14.7%
scan chains                                   core 4,984, slow 578
placed WNS / TNS (SS, ideal clocks)           -181.6 ps / -189.7 ps
worst register path                           +80.2 ps
============================================  ===================

Every failing endpoint is the port ``upd_ready``::

    Startpoint: slow_rst_n (input port)
    Endpoint: upd_ready (output port clocked by slow_clk)
       943.0  max_delay
      -940.0  output external delay
         3.0  data required time
       184.6  data arrival time

The RTL drives ``upd_ready`` as a flop ANDed with the synchronized slow
reset, so the reset pin reaches the port through the asynchronous clear of
the synchronizer and its test-mode bypass. The reset bound of one core
period less the 940 ps output budget leaves 3 ps. The path is left for the
RTL, where ``upd_ready`` can come from a flop alone. All register paths
meet with 80 ps to spare.

Not run: clock tree, routing, hold at FF, flat timing through the
partitions, and repeater-bank placement at the column centres, which no
region holds yet, so the top's logic gathers near the centre of the spine.
