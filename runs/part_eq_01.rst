part_eq_01: equivalence of the stitched partition
=================================================

The stitched partition netlist after global placement is proved equal to the
RTL again, in 9 s at four threads. The check had ended without an answer
since the lookup queue went from 8 to 12 entries in commit 858809a.

Cause
-----

The queue reads ``entries[read_pointer]`` with a 4-bit pointer over 12
entries. Pointer values 12 to 15 read past the end of the array, which the
reference gives as x, while synthesis fills in a value of its own. After
reset the pointer wraps at 11 and never gets there, but the equivalence
checker proves the designs by a relation between their registers, and no
relation that it found keeps the pointer below 12. In every state with the
pointer at 12 to 15 the netlist had to match every value of the x, which it
cannot, so the search ran out of time with thousands of registers left
unrelated.

The same check was run on the synthesized netlist, which failed in the same
way, so layout plays no part. The two commits around the queue change were
synthesized and checked alone, with the 2-cycle reset that had been tried:

============================  ===================  ============
RTL                           Queue read           Result
============================  ===================  ============
commit 5c2c2f6 (depth 8)      within the array     proved, 9 s
commit 858809a (depth 12)     past the end         no answer at 120 s
============================  ===================  ============

The diagnosis named golden registers without a partner (bit 127 of the queue
entries and of their input register, bit 127 of both seed slots, and
``u_engine.walk_wait[0]``). Nothing reads them, and synthesis removes them.
They are not the cause, because 11 of them were already removed at depth 8,
where the check passed. The reset that had been tried in the job did not help
either, and it is left out, because the proof holds without it.

Fix
---

The job now lets an x of the reference take any value that serves, as long
as the reference lists a read past the end of an array. This is a weaker
claim, and the pass line of the check says so. The reference holds two kinds
of x, the queue read and the defaults of multi-way selects. With the queue
read kept inside the array the full claim (every x matched for all its
values) holds, so the weaker claim only matters for the queue read, in
states that cannot be reached from reset.

The RTL change is left to the owners of the queue. Two scratch versions kept
the read inside the array, one with entries 12 to 15 tied to zero and one
with them mapped onto entries 8 to 11. Both were proved under the full claim
in 8 to 10 s. For the second the job chose that claim by itself, because the
reference then lists no such read. Synthesis gave them 1,496 and 1,159 more cells than
the 30,763 of the current RTL (0.8% and 0.7% more cell area).

Results
-------

All runs are at four threads, with ``scan_en`` held low and no reset unless
the row names one. The synthesized netlists came from the RTL of the working tree at commit
bd46aec. A netlist synthesized from commit 4be869f also passed, in 10 s.

===========================================  ==============  ====================  ======
Netlist                                      x matched for   Result                Time
===========================================  ==============  ====================  ======
stitched, before                             all values      no answer (exit 2)    227 s
stitched, after                              any value       proved (exit 0)       9 s
synthesized, before, with a 2-cycle reset    all values      no answer (exit 2)    236 s
synthesized, after                           any value       proved (exit 0)       9 s
synthesized, queue read kept in the array    all values      proved (exit 0)       8 s
stitched, ``rs_data[0]`` inverted            any value       difference (exit 1)   80 s
===========================================  ==============  ====================  ======

The check now stops after 240 s and uses four threads, where it used eight
and 900 s. The tool lines of these runs are in ``tools/logs/part_eq_01.rst``.

Not checked: the routed netlist, and the old job's 900 s budget at eight
threads, which was not repeated. The check covers one clock and no clock
crossings.
