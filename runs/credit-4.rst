==========================================================
Run credit-4: lent credits, verdict-queue places and slots
==========================================================

.. sectnum::

Setup
=====

The RTL of commit 942f6f0 (entries freed at the pick, the credit registered
from the pick choice, 11 completion slots, 21 verdict-queue places) gave
3.994 headers a cycle in the workload run at seed 1, against the sign-off
goal of 4.0. Its lanes lost 25 of 16,000 lane cycles there. Three changes
were made on it in turn, each judged by the workload run at seeds 1 to 5,
the latency run, a synthesis and the sign-off size check (buffers and ties
aside, ceiling 150,000). The twelve runs of the testbench were run on the
last.

The stall causes were counted by a probe that is not kept: each cycle in
which a lane's ready flop was about to fall was logged with the lane's
verdict room, slot check and credit wait, and whether another lane held
both credits of the bank idle. Only cycles inside the measured window were
counted, and the totals matched the run's own count of low cycles.

Changes
=======

The following list gives each change and its commit.

credit lending (commit 1c76498)
  The lending of run credit-1 was ported onto the shorter credit loop. The
  bank's completion entries keep the lane of their result, which the read
  stage now carries beside the slot because the entry is freed at the
  pick. The spare flags are registered from the next credit counts, the
  lanes asked for a lend are worked out by every borrower from the offer
  registers, and the offer is formed for both banks and picked by the
  advance signal last. No lend signal then crosses two lanes in one cycle.

24 verdict-queue places (commit 8df8fdb)
  After lending, the verdict queue lacked room in 3 of the 4 low cycles at
  seed 1. The testbench constant of places follows the specification's
  count of headers, and went from 20 to 23 with it.

12 completion slots (commit 4dd3395)
  With 24 places, 2 of the 4 low cycles at seed 1 had every slot taken.
  The routing run's slot burst grew from 20 to 30 completions a lane,
  because lane 0 borrowed enough credits never to hold more than 11
  completions, and ``slot_burst`` failed with 12 slots.

Stall causes
============

The low lane cycles at seeds 1 and 5, by cause, are given in the following
table as two figures, seed 1 first. A credit wait is counted as idle elsewhere when another lane held
both credits of the bank.

========================  ==========  ==========  ==========  ==========
Cause                     942f6f0     lending     24 places   12 slots
========================  ==========  ==========  ==========  ==========
verdict queue room        not run     3, 4        0, 0        0, 2
every slot taken          not run     1, 12       2, 3        0, 4
credit, idle elsewhere    not run     0, 0        0, 0        0, 8
credit, none idle         not run     0, 0        2, 0        0, 10
========================  ==========  ==========  ==========  ==========

The first column was not measured: the probe was written after lending.

Results
=======

The workload figures are given in the following table: headers a cycle,
lane cycles with ``hdr_ready`` low, and of these the cycles with enough
completions in flight to take every slot.

======  ==================  ==================  ==================  ==================
Seed    942f6f0             lending             24 places           12 slots
======  ==================  ==================  ==================  ==================
1       3.994, 25, 7        3.999, 4, 1         3.999, 4, 2         4.000, 0, 0
2       3.969, 123, 19      3.999, 5, 3         3.994, 23, 8        3.999, 4, 4
3       3.990, 39, 7        3.996, 17, 7        3.997, 12, 8        3.997, 12, 5
4       3.983, 69, 16       3.994, 25, 4        3.994, 26, 8        3.999, 2, 0
5       3.995, 19, 4        3.996, 16, 12       3.999, 3, 3         3.994, 24, 8
======  ==================  ==================  ==================  ==================

The size and the synthesis estimate of each are given in the following
table.

==========  ==============  ==============  =================
RTL         Synthesis log   Size check      Estimated slack
==========  ==============  ==============  =================
942f6f0     146,648         not run         +3 ps
lending     148,844         146,050         +4 ps
24 places   148,720         146,346         +1 ps
12 slots    151,639         148,950         0 ps
==========  ==============  ==============  =================

The synthesis log of the last ends as follows.

.. code-block:: text

   [FLOW-040] 151639 cells, 35559 of them registers, area 33742.3; the clock of 889 ps is met with 0 ps to spare

The latency run gave 3, 9 and 8 cycles on every variant. On the last, all
twelve runs of ``make bench`` pass, and ``signoff run --only
lock,design,bench`` passes with ``bench_headers_per_cycle=4``. The
twelve runs and the workload at seeds 1 to 5 were also run once in a
build with the simulator's assertion option, and none failed; the bench
build was later found to hold the same 15 RTL assertion sites without the
option, and now names it. With the lower-lane rule of the sure offer removed in a copy of the
RTL, the sure-offer assertion failed in the workload run at seed 2. With
the term for lanes already asked removed instead, it failed at seeds 5 and
8, and seeds 1 to 4 passed, so that rule is rarely exercised by the
workload.

Other sizes tried on top of lending, with seed 1's low cycles: 22 places
gave 7, 23 places 4, 26 and 28 places 4 each, 12 slots with 21 places 7,
with 22 places 1 and with 23 places 3. The figures move by a few cycles
with any change of timing, so the 24 places were kept, the least size at
which the queue caused no loss at seeds 1, 2 and 5 with 11 slots.

Not run
=======

No variant was placed or routed here. The last was taken to layout as
runs route-11 and route-12, where timing closed with real wires. The busy
and may-borrow signals of a lane leave a few gates after its flops, and
the lend inputs pass logic in the receiving lane before a flop, so the
wires are not registered at both ends. The size check of 942f6f0 was not
repeated.
