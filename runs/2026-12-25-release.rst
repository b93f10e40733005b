.. ----------------------------------------------------------------------
.. 2026-12-25-release.rst   Clean-checkout sign-off and release 1.0 run
.. ----------------------------------------------------------------------

==========================================
2026-12-25: Release 1.0 Sign-off
==========================================

1 Runs
======

Release 1.0 is commit bf36427. Its flow inputs are those of commit
1107ef5. The commits after 1107ef5 add the committed views and the
sign-off record of that layout (3e0e343), and documents and run records
(73051e5, bf36427).

Run 10 of the runs table is ``make signoff THREADS=8`` in a fresh clone of
3e0e343, placed beside the project's folder so that the lock check
compares the locked limits, with ``build/`` a link to an empty cache
folder. It synthesized the RTL, ran every layout stage, the sign-off
command and the project's own checks, in 29.5 minutes. Run 11 is
``signoff run signoff/gunsan_fec.toml --release`` in the same clone after
it was moved forward to bf36427. ``git diff --stat 3e0e343 bf36427``
lists only the README, the documents and the run records, and ``make
final views`` then rebuilt nothing, so run 11 judged the layout of run 10.

2 Clean-Checkout Sign-off
=========================

Run 10 ended as follows::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 213 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gunsan_fec: 31 passed; not applicable: frozen, antenna, levels
    own-checks: passed

The rebuilt check found the LEF and both Liberty models equal to the
committed ones, so the clean build gave the same layout as run 9. The
record check found all 17 figures within 2% of ``runs/signoff.csv``. The
own checks shifted all 12 chains, passed the four-state reset check on
the RTL and on the netlist (150 beats of 3 codewords, no unknown output),
and read SLVT 0.14% and RVT 99.74%. The following table gives the
slacks of run 10 by mode and corner.

=====  ======  ==============  =============
Mode   Corner  Setup (ps)      Hold (ps)
=====  ======  ==============  =============
func   SS      +31.5           +24.8
func   TT      +335.1          +16.0
func   FF      +431.5          +7.6
shift  SS      +2,088.3        +24.8
shift  TT      +2,193.7        +16.0
shift  FF      +2,252.3        +7.6
=====  ======  ==============  =============

Each figure is the worst of all path classes. In functional mode at FF
the deframer output budget sets it (u_output.dfr_data[0] to dfr_data[0]);
the worst register-to-register path there has +459.7 ps. The worst setup
path at SS runs from the counters into the write data of u_cnt_ram_0. The worst hold path at FF, in both modes, runs from the
scan_in[10] port to the first flop of its chain. Power at TT on the
workload is 48.16 mW, the IR drop 1.0% (6.97 mV on VSS), the clock-pin
slew 36.9 ps at TT and the port skew at most 6.7 ps.

3 Release Run
=============

Run 11 ended as follows::

    signoff 1.6d: gunsan_fec (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 246 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gunsan_fec: 31 passed; not applicable: frozen, antenna, levels

The report of run 11 marks it as a release run, and it left no check
unrun. It took 19.3 minutes and gave the same figures as run 10.

4 Continuous Integration
========================

``bash .ci/run`` in a fresh clone of bf36427, with an empty home folder
and no other environment than the tools' paths, ran ``make ci`` and
passed in 14.5 minutes: the model's self-test, the unit benches, the
function groups of the sign-off, the flow through placement with its
checks (the target check and its two faults, the pin table check), the
equivalence check and the early sign-off. The clone stood outside the
project's folder, so the lock check was not applicable there.

5 Not Checked
=============

The runs used the block's own sign-off limits and corners. The SRAM
figures rest on their typical-only views. Nothing was timed flat at the
chip level, and no run measured the clock latency at TT.
