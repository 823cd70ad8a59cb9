Run clean-1: make signoff from an empty build
==============================================

A fresh clone of the repository at commit ``334b481`` in a folder of its own, with an empty
build/, and ``make signoff`` at the pinned 6 threads, started at 12:57. Every stage of the
base ran from synthesis on. Beside it, ``make eco-synth`` was started by hand in the same
clone, so that the ECO's synthesis was done before the ECO stage asked for it; make then
found it up to date.

Two sets of commits were pulled into the clone while the run went on, each before the step
that reads it: the scan check's model fix (``e1360c6``, before the own checks) and the ECO
placement session's fixes (``06ac0c4`` to ``6d851b0``, before the ECO stage). None of them
changes a file that a base stage reads, and the Makefile's recipes were those of ``334b481``.

Base, from the run's output and logs:

===========================  ===========
step                         ended
===========================  ===========
global route                 13:30
detailed route               14:26
post-route stage             15:30
hold stage, finish, GDS      15:37
sign-off                     16:08
own checks                   16:15 (scan, the last)
===========================  ===========

The stage logs of global route, the tree, shift hold and placement read the same figures as
those of build/flow, and the hold stage made the same 8 cells RVT with the same slacks, so the
layout is final-7's. Sign-off::

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS handloom: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures equal final-7's: setup +27.163 ps at SS, hold +5.027 ps at FF, 125,517 placed
cells, 783,375 um of wire, 54.248 mW, IR 0.841%. Lock and record read not applicable here, since
the clone stands outside the project's folder.

Own checks::

   xcheck: PASS, 500 core and 100 ring samples with every control output known
   slvt: PASS, SLVT share 0.05% against at most 32%
   utilization: PASS
   clock_tree slow func: insertion delay 424.8 ps over 350 ps: FAIL (skew 77.7 ps)
   clock_tree fast func: PASS (280.0 ps, skew 57.5 ps); slow and fast shift: PASS
   scan: PASS, 32 chains flushed over 950 cycles of 10 ns
   own checks failed: own-clock-tree

The ECO half of the run (patch, placement, route, sign-off of the ECO revision) was still
routing when the revision was landed; its placement session read the same figures as eco-6's
(second repair +20.46 ps, 1,530 cells changed, 4 moved). Its result is not recorded here.
