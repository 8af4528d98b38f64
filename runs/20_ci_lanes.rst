Run 20: CI in lanes, 22 minutes down to 6.6
===========================================

CI had grown to 21 steps run one after another: 1,312 s of steps (22.0
minutes) on a clean clone of 8bc7d50 in the last record (run 17), and 1,433
s for the whole landing run of release 2.1. Timing each step showed that no
step repeats another's work on the same sources, and that most of the time
was waiting. The
four sign-off runs on sources (release 1.0's with mutants and coverage, and
``lock``, ``design`` and ``bench`` of 2.0 and 2.1) and the early sign-off
took 1,053 s between them, and each used only part of the machine, while
the flow and the simulations waited for them. None of these steps reads
another's results once the patched copies exist.

``scripts/ci.sh`` now makes the three patched copies first, one make at a
time, and then runs five lanes side by side: release 1.0's source checks,
release 2.0's flow through placement, 2.0's source checks, 2.1's source
checks, and the model with the simulations and the failing cases of 1.1 and
1.2. Inside the flow lane the synthesized netlist's proof runs beside
placement, and the placed netlist's proof beside the early sign-off. Each
step writes its own log, and the script prints the logs in a fixed order
with each step's time and start, then the count. A step without a result
counts as failed. With a stand-in ``make`` that fails one step and kills
one lane, the script ended with ``ci: 15 passed, 6 failed`` and exit 1.

Make's content stamps were written to one temporary name, which two makes
checking the same stamp at once (two lanes reading the patched copies)
could remove under each other. Each shell now writes its own temporary
name. No check was dropped. Every step of the earlier CI is still there,
with the same targets and arguments.

Step times
----------

Before: a clean clone of 8bc7d50, with a whole development sign-off of 2.1
running beside it (run 17). Four lanes: a clean clone of e7feaeb, with run
19's ECO and sign-off running beside it. Five lanes: a clean clone of
0186049, alone on the machine. All at 8 threads with an empty HOME, through
``.ci/run``. Times in seconds, start in brackets.

=============================  ======  =============  =============
Step                           Before  Four lanes     Five lanes
=============================  ======  =============  =============
patched copies (three)         2       3 (0)          3 (0)
signoff-sources (1.0, with     389     414 (3)        388 (3)
mutants and coverage)
synthesis (2.0)                55      54 (3)         59 (3)
equivalence-synth              39      37 (57)        37 (62)
place                          59      51 (57)        44 (62)
floorplan-targets              3       4 (108)        4 (106)
equivalence-place              18      23 (112)       22 (110)
signoff-early                  209     247 (112)      215 (110)
signoff-20-sources             214     239 (3)        240 (3)
signoff-21-sources             241     249 (242)      245 (3)
model                          9       13 (3)         13 (3)
latency and four-state, with   3       3 (16)         2 (16)
self-tests
bus-reset case, monitor and    8       8 (19)         8 (18)
self-test
core-clk-stop-case             63      80 (27)        87 (26)
wall time of the steps         1,312   492            391
``.ci/run`` in all             --      497            397
=============================  ======  =============  =============

The three slowest steps are now release 1.0's source checks (388 s, of which
mutants take nearly all), 2.1's source checks (245 s) and 2.0's (240 s).
Release 1.0's mutants set the wall time, and the other lanes end inside it.
Single steps run up to 38% slower beside each other (core-clk-stop-case
87 s against 63 s).

What was not done
-----------------

* The landing's own CI run is timed apart from this record and can differ
  from it.
* The sign-off runs on sources keep ``-j 8`` each, so the machine is loaded
  above its 15 cores for the first four minutes.
