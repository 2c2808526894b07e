==========================================================
Run perf-3: clock gates throughout, and two placed paths
==========================================================

.. sectnum::

Cause
=====

Run perf-2 meets the workload goal but needs 561 um2 of standard cells
more than the 23,979 um2 that fit the outline bound at 46%. Its placed
setup, like that of release 1.1, is held by the parity event count of the
store, whose adder gathers two bits from each of the 16 banks straight
from their merge stage, and by the completion-entry data inputs, which
take the consume arithmetic of the request crossbar after its repeater to
up to 48 D pins in the 16 banks.

Attempt
=======

Three changes were made on perf-2.

* Synthesis gates every register write enable shared by four bits or more,
  not only the named groups, and keeps the hold multiplexer where the
  enable is late. No gate is put behind the AXI clock gate in its module.
* The consume arithmetic (the byte count that a consume leaves, and whether
  it frees the entry) is worked out from the lane operations before the
  repeater register and registered there. The lane-to-repeater paths had
  about 700 ps of slack in release 1.1, and the wires from the repeater to
  the completion entries now carry no logic.
* Each bank registers its parity events before the store adds them, as it
  already did for its wait events. The parity count and interrupt then
  follow the fault one core cycle later, which no port timing states.

Result
======

The netlist was synthesized and placed as ``make place`` builds it, in a
separate build folder. The workload figures are those of ``make stalls``
on this RTL.

====================================  ===============  ===============
Figure                                perf-2           perf-3
====================================  ===============  ===============
cells, synthesized                    124,768          118,879
cells, buffers and ties aside         123,314          117,449
registers                             41,263           41,299
clock gates                           1,969            2,630
hold multiplexers                     1,041 um2        448 um2
standard cells after scan             24,540 um2       23,943 um2
die at 46% (effective 45.9%)          402.9 x 203.6    399.7 x 202.0
die area                              82,030 um2       80,739 um2
setup WNS, func, placed               -63.2 ps         -52.0 ps
setup TNS, func, placed               -2,262 ps        -108 ps
low lane cycles, seeds 1 to 5         0, 0, 0, 0, 0    0, 0, 0, 0, 0
====================================  ===============  ===============

The standard cells are 36 um2 under the budget, and the die is 261 um2
within the outline bound. The placed worst paths are now those of the lane
flow control, the worst from lane 0's lane register to lane 3's
``np_ready`` flop through the lend signals (-52.0 ps), and neither the
parity count nor a completion-entry D pin is among the 20 worst. The
placed WNS is 5.9% of the period.

All twelve runs of the locked testbench pass on this RTL at seed 1, and
the latency run gives 3, 9 and 8 cycles. The area by module is given in the
following table, in um2.

===========================  ============  ========  ===========
Module                       release 1.1   perf-3    Difference
===========================  ============  ========  ===========
banks (16)                   13,048        13,707    +659
ingress lanes (4)            5,461         4,510     -951
verdict lanes (4)            2,016         1,783     -233
top level, mostly gates      158           1,004     +846
all other modules            2,850         2,940     +90
all                          23,533        23,943    +410
===========================  ============  ========  ===========

The synthesis setting is the one kept (tools/), so that ``make`` builds this
netlist. The gates come from synthesis, not from the RTL's clock-gate
wrapper, which the specification states in its section Clocks.
