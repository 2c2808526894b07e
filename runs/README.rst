==========================================
Runs of the svct flow
==========================================

.. sectnum::

Table of runs
=============

Each run that decided something is listed in the following table, with a
record of its own beside this file. Timing is at SS, 0.63 V, 100 C in the
functional mode, with 5% OCV, 10% on the SRAMs and the uncertainties of
the specification. Before the clock tree, clocks are ideal and wires are
placement estimates. Hold is the worst at FF. Overflow is that of global
routing on the placed design. Area is that of the placed cells, taps and
port buffers, without the macros. The SRAMs have only a typical view, so
every figure here is an estimate.

========  ====================  ==========  =========  ==========  ========  ========  =====  ===========
Run       Commit, date          Stage       WNS        TNS         Hold      Overflow  DRC    Area
========  ====================  ==========  =========  ==========  ========  ========  =====  ===========
place-1   a87dd46+, 2026-12-21  placement   -233.2 ps  -76,579 ps  not run   0         n/a    47,328 um2
place-2   a87dd46+, 2026-12-21  placement   -195.3 ps  -35,568 ps  -10.7 ps  0         n/a    47,000 um2
place-3   a87dd46+, 2026-12-21  placement   -176.6 ps  -24,840 ps  -3.4 ps   0         n/a    35,646 um2
place-4   a87dd46+, 2026-12-21  placement   -203.3 ps  -55,190 ps  -5.8 ps   0         n/a    35,080 um2
========  ====================  ==========  =========  ==========  ========  ========  =====  ===========

The commit ``a87dd46+`` is that commit with the RTL of its working tree,
which changed during the day. DRC is counted from routing on.

Records
=======

* place-1: the first placement of the full RTL, and the RTL paths that
  miss.
* place-2: denser placement and wider bank channels.
* place-3: the reduced RTL, with the CI checks passing.
* place-4: scan pins placed by band, on the latest RTL.
