Repeatable build
================

A clean build of release 1.0's commit gave Liberty views that differ from the
committed ones in about 3,380 entries each, while the LEF and the pin order
were equal. The layouts of two clean builds differed from synthesis on.

Synthesis
---------

Synthesis of commit 54568d7 was run twice side by side, with the design
written as RTLIL after every pass and each file hashed. The two runs were
equal through elaboration, coarse synthesis, the clock gates, flop mapping
and abc, and differed from the pass after abc on::

   pass          run a          run b
   setundef      934184cc446b   934184cc446b
   abc           b64fb81e0bee   b64fb81e0bee
   splitnets     4e4f4f50d7c0   b58c7a952cce
   check         c92626defa39   601ee62ca5a3

With numbers in names masked and the lines sorted, the two designs after
splitnets were equal, so the gates and their connections were the same and
only the names of nets differed. In Yosys's source, splitnets keeps the wires
that it splits in a std::map keyed by the wire's pointer, so it creates the
single-bit wires in the order of the old wires' memory addresses. opt_clean and insbuf then chose different names for the
same nets.

The runs below narrowed the cause. Each row is a set of syntheses of one
RTL, compared by the hash of the final netlist. Only the rows without
splitnets gave one netlist whatever the folder and the threads.

==================================================  ====  ==============
setting                                             runs  netlists
==================================================  ====  ==============
parser on 4 threads, as in release 1.0              2     different
the same, one folder, one run after the other       2     different
parser on 1 thread                                  2     different
YOSYS_MAX_THREADS=1                                 2     different
both of the above, folder names of equal length     2     equal
both of the above, in two clean clones              2     different
mapping alone in a new process, from one RTLIL      4     all different
file, folder paths of 4 lengths
without splitnets, mapping alone, paths of 3        3     equal
lengths
without splitnets, whole synthesis, 1 and 4         5     equal
parser threads, paths of 3 lengths
==================================================  ====  ==============

Thread counts and path lengths only changed the memory layout, and so the
order. The flow now leaves internal buses whole (commit 3fa4cfa): the netlist
keeps the same 51,414 cells in Yosys's count, and its internal buses are
written as vectors.

Files with dates
----------------

The GDS carried the time of writing in its library and cell headers, and the
hand-off SPEF a ``*DATE`` line. The GDS is written without dates and the SPEF
view with an empty date (commit 7dd8133).

Later stages
------------

The OpenROAD stages were checked in two clean builds side by side, which are
recorded with their stage hashes in release.rst.
