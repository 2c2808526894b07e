==========================================================
Run place-5: clock gates on the completion entries
==========================================================

.. sectnum::

Cause
=====

Release 1.0 fills 46.8% of its core, where the specification asks for
46%. At 46% its netlist needs a die of 82,456 um2 (run route-11), over the
outline bound of 81,000 um2. The largest 2:1 core within that bound holds
23,979 um2 of standard cells after scan beside the 18 macros (Autoharp-SVCT
Specification, section Outline), and release 1.0 has 24,639 um2, 660 um2
too many.

Where the area is
=================

``flow/area_breakdown.py`` sorts the standard-cell area of a synthesized
netlist by the module that each cell feeds and by class. A register is
counted with the area that its scan twin adds, a cell that drives only D
pins and reads the flop's own output (directly or through an inverter) is
a hold multiplexer, and other cells that drive only D pins are D-pin logic,
such as reset gates. Logic that feeds several modules is shared among them.
The netlist of release 1.0, rebuilt from commit bd12a0d (whose RTL and flow
are those of d25fc65), gives the following table, in um2.

===========================  ========  =====  ========  ======  =====  ======  ======
Module                       Register  Scan   Hold mux  D-pin   Logic  Buffer  Total
===========================  ========  =====  ========  ======  =====  ======  ======
banks (16)                   6,316     1,578  2,119     387     2,823  1,092   14,315
ingress lanes (4)            2,708     677    1,035     74      514    450     5,457
verdict lanes (4)            684       171    115       182     742    120     2,013
log                          82        21     30        2       444    39      617
routing of the lanes (4)     70        18     26        3       428    52      596
registers                    160       40     38        22      224    28      513
range table                  226       56     101       0       12     24      420
port logic                   0         0      0         0       356    46      402
request and result crossbar  116       29     10        15      26     8       203
all                          10,376    2,592  3,474     688     5,611  1,897   24,639
===========================  ========  =====  ========  ======  =====  ======  ======

The rows of the store, the SRAM wrappers and the synchronizers (100 um2
together) are left out of the table and counted in the last row. Hold
multiplexers are the largest class after the registers, and most of them
stand before wide fields that are written at one moment and read later:

=========================================  ======  ===========  ========
Registers                                  Bits    Hold area    Per bit
=========================================  ======  ===========  ========
completion entries of the banks            7,424   1,176 um2    0.158
completion slot headers of the lanes       6,144   983 um2      0.160
waiters of the banks                       4,416   663 um2      0.150
request entries of the banks               3,200   490 um2      0.153
=========================================  ======  ===========  ========

The hold area here also counts the inverter that feeds the flop's QN back
to its multiplexer. Reset gates are no lever: the wide fields have no
reset, and a multiplexer with a reset term (AO32) is smaller than one
without (AO22).

Attempt
=======

Each completion entry's fields are written only in the cycle that takes
the entry, from the lane's operation, and are read only while the entry is
held. Synthesis therefore turns their write enables into clock gates
(ICGx2, 512 gates, four to each 58-bit entry), and each flop's D pin takes
the data straight. The scan step joins the gates' test enables to
``scan_en``. The RTL is unchanged. The completion entries were taken first
because they are the largest group and their saving alone clears the
budget. The slot headers of the lanes, the waiters and the request
entries remain for a further attempt.

A synthesis for area (``-goal area``) of the release 1.0 netlist was tried
first, as the cheapest lever, and saved 22 um2 of 33,742, so it was left.

Result
======

The netlist and the placement of release 1.0 (rebuilt as above) and of
this attempt (commit 2dd3b12, a clean clone built by ``make -j2 all``) are
given in the following table, at SS with ideal clocks and placement
estimates.

===================================  =================  =================
Figure                               release 1.0        place-5
===================================  =================  =================
cells, synthesized                   151,639            137,126
registers                            35,559             35,559
clock gates                          1                  513
standard cells after scan            24,639 um2         23,533 um2
starting utilization, core at 46%    46.8% at 47%       45.9%
die                                  399.65 x 201.96    397.44 x 200.88
die area                             80,714 um2         79,838 um2
setup WNS, func, placed              -43.5 ps           -134.6 ps
setup TNS, func, placed              -469 ps            -1,663 ps
global-route overflow, placed        2 edges            3 edges
===================================  =================  =================

Area by module after the change, with the differences, is given in the
following table, in um2.

===========================  ========  ========  ===========
Module                       Before    After     Difference
===========================  ========  ========  ===========
banks (16)                   14,315    13,048    -1,267
clock gates (no module)      0         142       +142
all other modules            10,324    10,343    +19
all                          24,639    23,533    -1,106
===========================  ========  ========  ===========

In the banks the hold multiplexers fell from 2,119 to 1,256 um2 and the
inverters and buffers from 1,092 to 711 um2. The synthesis estimate still
meets the clock (``FLOW-040``: 1 ps to spare, 0 before).

The placed setup figures are worse than those of the rebuilt release 1.0.
The two worst groups are the parity event count of the store, whose adder
tree gathers a bit from each of the 16 banks (-120.4 ps), and the
completion-entry data
inputs, which now reach up to 32 D pins straight from the lane's operation
register (-54.8 ps). The timing repair after the clock tree mends both:
the same build gives +26.4 ps at the tree and +50.7 ps routed (run
route-13).

The bench was not run for this attempt. The RTL is the same text as that of
release 1.0, so its runs and figures at seeds 1 to 5 are those of release
1.0, and the sign-off of run route-13 runs the bench again at seed 1.

Not checked
===========

The slot headers, waiters and request entries were not tried, since the
first attempt met the budget with 446 um2 to spare.
