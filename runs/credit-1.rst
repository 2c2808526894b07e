==========================================================
Runs credit-1 to credit-3: lane and bank flow control
==========================================================

.. sectnum::

Setup
=====

The whole sign-off of route-10 and b0-1 left one goal open: the workload
run of the bench reached 3.944 headers a cycle at seed 1 against 4.0. At 16
banks the block already holds about three times the planned instances, so
three changes of the lane and bank flow control were tried, each without
more storage per bank. Each was judged at the cheapest stage: the workload
run at seeds 1 to 5, the twelve runs of the bench, and a synthesized cell
count, both as the synthesis log gives it and as the sign-off size check
counts it (buffers and ties aside, ceiling 150,000). Only the chosen one
was taken on to layout.

All three start from the RTL of commit be96fda (two completion credits in
every bank for each lane, freed at the bank's decision, 10 completion
slots a lane). On that RTL a lane lost 223 of 16,000 lane cycles at seed 1:
186 to a completion that waited for a credit of its bank, and 37 with every
completion slot taken. A bench probe (not committed) found another lane's
credit of the same bank free in every one of the credit waits (207 of 207
cycles at seed 1, 180 of 180 at seed 2).

Attempts
========

The following list gives each attempt and where its RTL is kept.

credit-1, credits lent between lanes (branch ``thru-a``, commit 3e63bb3)
  A completion that finds no credit in the decode register is offered,
  through a register, to a lane that has a credit of that bank free. That
  lane loads it from the borrower's decode register into its own operation
  register in the next cycle, and the entry and credit are the lender's.
  Each bank entry also stores the borrower's lane, so that the result goes
  back to it. The lend wires cross the ingress band between lanes.

credit-2, entries freed at the pick (branch ``thru-b``, commits 1f57600, a7729a0 and 572264d)
  A completion entry is freed, and its credit returned, as the operation
  leaves the pick stage instead of at the decision in the merge stage. The
  read and merge stages carry the operation's set, key, remaining count and
  slot in their own registers, because the lane can refill the entry while
  the operation is in flight. The bank's credit register then loads from
  the pick choice. The loop from spending a credit to using it again fell
  from 7 cycles to 4 (the shortest loop, measured in the workload run at
  seed 1; mean 7.67 to 4.72). The last commit gives each lane 11
  completion slots instead of 10, for the slot-full cycles that remained.

credit-3, narrower queue entries and a third credit (branch ``thru-c``, commits 5a4e90a, 0a0a8bb and 0756e7a)
  The merge stage takes its set and key from read-stage registers, a
  completion result names only its bank (the lane finds the slot from its
  own order of sends to that bank), and the room made is spent on a third
  completion credit in every bank.

Results
=======

The workload figures of each attempt, in headers a cycle, with the lane
cycles in which ``hdr_ready`` was low, are given in the following table.

======  ===============  ===============  ===============  ===============
Seed    be96fda          credit-1         credit-2         credit-3
======  ===============  ===============  ===============  ===============
1       3.944, 223       3.984, 64        3.991, 36        3.989, 46
2       3.953, 190       3.993, 28        3.989, 45        3.995, 18
3       3.952, 193       3.994, 23        3.993, 27        3.994, 22
4       3.959, 164       3.997, 13        3.977, 91        3.991, 35
5       3.947, 213       3.989, 44        3.985, 59        3.963, 148
======  ===============  ===============  ===============  ===============

Their size, bench results and synthesis timing estimate are given in the
following table.

==========  ==============  ==============  ===========  =================
Attempt     Synthesis log   Size check      Bench        Estimated slack
==========  ==============  ==============  ===========  =================
be96fda     147,653         145,057         12 of 12     +1 ps
credit-1    148,575         146,037         12 of 12     +4 ps
credit-2    146,893         144,457         12 of 12     +4 ps
credit-3    160,053         157,035 (over)  12 of 12     +3 ps
==========  ==============  ==============  ===========  =================

Within credit-2, freeing the entry at the pick alone gave 3.972 at seed 1
(144,010 cells), and the credit register loaded from the pick choice 3.981
(144,399 cells). With 12 slots instead of 11 it gave 3.987 at seed 1
(146,725 cells), and the routing run then failed its burst check, so 11
was kept. Within credit-3 the two narrowings saved 3,913 cells and the
third credit cost 16,313 cells after them, 7,035 over the ceiling. An
uncommitted measurement with 6 credits and 16 slots still lost 4 to 7 lane
cycles a seed (3.998 at seed 1), all with the verdict queue full, so no
number of credits and slots alone gives 4.000 at seed 1.

No attempt reached 4.000. Credit-2 was chosen: it gives the best figure at
seed 1, the smallest netlist and the smallest change, and it adds no wire
between lanes. Its remaining loss at seed 1 is 36 lane cycles, all credit
waits behind the bank's read schedule (reads in groups of three).
Credit-1 and credit-3 were taken no further than synthesis, and their
branches are kept as they were.

Chosen RTL after integration
============================

Merged with the other RTL changes of the day (the delayed core reset and
the lint fixes), credit-2 gave the following figures. Credit lending was
then added on top of it, with 24 verdict-queue places and 12 completion
slots (run credit-4), which gave 4.000 at seed 1.

======  ================
Seed    headers a cycle
======  ================
1       3.994
2       3.969
3       3.990
4       3.983
5       3.995
======  ================

Not run
=======

No attempt was placed before the choice, so no placed slack is given for
credit-1 or credit-3. The lend wires of credit-1 cross the ingress band
and are its main timing risk, which was not measured. The figures of the
unmodified RTL (be96fda) were not synthesized again and are those of
route-10.
