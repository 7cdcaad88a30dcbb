.. ----------------------------------------------------------------------------
.. rel-1.5.rst   Release 1.5: a testbench that builds in minutes
.. ----------------------------------------------------------------------------

================================================
rel-1.5: testbench restructured, block unchanged
================================================

1 Run
=====

Commit 3599755 was cloned into an empty folder, with an empty build folder, and built with one command at four layout
threads::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record

This ran synthesis, every layout stage, the sign-off command in full (with ``--record``, which wrote
``runs/signoff.csv``), the project's own checks, the hand-off views with their read-back, and the power of each burst
at line rate. The commits after 3599755 add records and documents only. Release 1.4 figures come from run rel-1.4
(record rel-1.4). CI times come from runs ci15a, ci15b and ci15c, each ``.ci/run`` from a fresh clone with an empty
HOME and an empty build folder on a machine that ran nothing else.

2 Source
========

Only the testbench changed. The RTL, the model, the cell and macro models, the constraints, the limits and the flow
are release 1.4's, and the sign-off's lock check passed. The restructure was written by a helper that wrote none of the
RTL. Synthesis gave release 1.4's netlist, and the layout equals rel-1.4's stage for stage (section 6).

3 Restructure
=============

Verilator inlines every task into the process that calls it, and splits a long process into functions only at the
statements at its top level. In the release 1.4 testbench one initial block chose the run by a case statement, so
all twelve runs and everything they call became one coroutine of 222,295 lines (``Vbench_brecon_rxd_tb__0.cpp``,
15.4 MB, run ci15a), which the sign-off's C++ build at -O1 optimized for about 26 minutes. Its coverage and mutation
checks each build it once more.

The main initial block now powers the block up and names the run, and each run has an initial block of its own that
waits for its name, calls its task, drains and closes. Verilator then splits every run into functions of at most
about 1,000 statements. Where the split would part a fork-join at the top of a run from its join counter, which makes
C++ that does not compile, the fork-join sits inside an if. The largest generated function is now 7,307 lines
(ci15b). Module tasks that are not inlined (Verilator's no_inline_task) are refused when they use the module's
variables, and class methods did not update module signals in small trials, so neither was used.

The table gives each sign-off build of the bench, verilation and C++ compile at four jobs, on an idle machine.

=========================  =====================  =====================
build                      ci15a (release 1.4)    ci15b (release 1.5)
=========================  =====================  =====================
bench check                6 s + 1,544 s          7 s + 58 s
mutants check              9 s + 1,532 s          14 s + 59 s
coverage check             6 s + 1,655 s          9 s + 66 s
``make test`` (both        177 s                  84 s
simulators)
=========================  =====================  =====================

``make test`` now builds at -O1, since the build takes about a minute and the runs are much faster than at -O0. It
also compares every run's log with the release 1.4 testbench's (``make check-bench-logs``) and runs the bench's
failing cases (``make check-bench-cases``).

4 Nothing lost
==============

4.1 Run by run
--------------

The table gives each run's closing line and the other lines that it prints, on the release 1.4 RTL. The release 1.4
testbench's lines are those of its sign-off bench runs in rel-1.4, which ``tb/reference/verilator`` keeps, and the
release 1.5 testbench's those of the sign-off's bench runs in rel-1.5. Every line of every run is equal in both, but
for the new line of comparison counts (``tb/compare_logs.py``, 12 of 12 passed on rel-1.5's logs). The same holds in
``make test``, in Verilator and in the four-state simulator, whose own references were written by the release 1.4
testbench (ci15b). The closing line reads cycles, frames sent, frames checked and frames lost, and is the same in both
testbenches.

============  ==========  ==================  ======================================================================
run           cycles      sent / checked /    other lines (equal in both)
                          lost
============  ==========  ==================  ======================================================================
workload      16,915      636 / 636 / 0       FIGURE lookup_mps 531, FIGURE latency_max_cycles 22, two burst lines
mixed         30,791      362 / 362 / 0       none
errors        12,007      234 / 234 / 0       none
learn         12,527      78 / 78 / 0         none
regs          6,207       42 / 42 / 0         none
meters        8,847       40 / 40 / 0         none
reset_core    21,139      176 / 156 / 20      none
reset_div2    21,147      202 / 202 / 0       none
reset_div4    15,723      181 / 181 / 0       none
review1       32,935      220 / 220 / 0       none
review2       64,835      870 / 870 / 0       worst reg_ack wait 17 clk_reg cycles (DR-8), 6 under the bad stream
review3       197,039     1,296 / 1,288 / 8   MC-6 line (21 frames stopped, UPDATE_DROPS 21)
============  ==========  ==================  ======================================================================

The lookup rate and the latency (FIGURE lines) and the register waits of review2 are therefore release 1.4's, and the
sign-off's bench figures (531 lookups per microsecond, 22 cycles) equal those in ``runs/signoff.csv``.

4.2 Comparison counts
---------------------

Each run now prints how many comparisons of each kind it made, before its closing line. Frames are those whose every
beat and metadata were compared with the model. Flow lines and counters are the flow-cache lines and counters that
check_sets read and compared, meter tokens the meter words of check_meter, statistics the registers that check_stats
compared exactly (ranged: compared against a range, after a reset or a lost request), learn records those popped and
compared, and LEARN_0 the valid bits compared, empty reads included. The table gives rel-1.5's counts.

============  =======  ======  =========  =======  ===========  =======  ========  ========
run           frames   flow    counters   meter    statistics   ranged   learn     LEARN_0
                       lines              tokens                stats    records   valid
============  =======  ======  =========  =======  ===========  =======  ========  ========
workload      636      63      63         1        14           0        44        49
mixed         362      135     135        0        55           0        30        33
errors        234      45      45         1        13           0        19        23
learn         78       48      48         0        14           0        30        35
regs          42       9       9          2        14           0        0         0
meters        40       9       9          15       14           0        3         4
reset_core    156      96      96         0        9            5        32        36
reset_div2    202      96      96         0        14           0        32        36
reset_div4    181      63      63         0        14           0        21        24
review1       220      159     159        8        14           0        29        38
review2       870      321     321        0        27           1        90        98
review3       1,288    897     897        4        148          6        271       425
============  =======  ======  =========  =======  ===========  =======  ========  ========

A call of an end-of-run comparison that compares nothing fails its run: check_sets with no set or no way, check_stats
with no register compared exactly, check_meter on a meter outside the table, and drain_learn with no LEARN_0 read. The
errors run with ``+empty_set_list``, which empties every set list given to check_sets, fails, and ``make
check-bench-cases`` holds it as a case (ci15b)::

    [3920000] CHECK FAILED: errors: check_sets compared no flow line (0 sets, 3 ways)
    errors_empty: failed as expected

The check_meter guard failed once on a scratch copy of the testbench whose errors run also asked for meter 256
(``CHECK FAILED: guard case: check_meter compared nothing, meter 256 is outside the table``), which was not kept. The
check_stats guard was not seen to fail, since no run leaves every statistic open, and the drain_learn guard cannot
fire, since each call reads LEARN_0 at least once.

4.3 Planted faults
------------------

The five patches in ``tests/cases`` each break the revert of a bad frame's updates in one way. Each was planted in the
release 1.4 testbench's build (``tests/fault_bench.sh`` with the testbench of commit 30cbe76, run faults-tb14) and in
the release 1.5 testbench's (the same script on ``tb/`` at commit 772b833, run faults-tb15), and the sign-off's
faults check plants each in a copy of the project (rel-1.5). The table gives the run that must fail, and the
CHECK FAILED lines of that run, which were the same in number and text under both testbenches. No frame comparison
failed in any of them.

========================  =====================================================  =======  ============  ============
patch                     what it breaks                                          run      tb 1.4        tb 1.5
========================  =====================================================  =======  ============  ============
counter_revert_skipped    a bad frame's counter update that hit a line is not     errors   5 counter     5 counter
                          reverted
meter_token_kept          a token return goes to the meter's index, not its row   errors   1 meter       1 meter
statistic_off_by_one      REVERTS counts token returns, not counter reverts       meters   1 statistic   1 statistic
learn_insert_kept         a bad insert releases its learn record                  errors   10 learn      10 learn
flow_line_kept            a bad insert over an invalid line is not undone         errors   3 flow line   3 flow line
========================  =====================================================  =======  ============  ============

For example, under both testbenches::

    CHECK FAILED: errors: counter set bc way 0 is 0000110000000d83, expected 0000100000000a88
    CHECK FAILED: errors: meter 9 word 000fff001b02f735, expected 000fff001b03086b (alternative 000fff001c03086b, ...)
    CHECK FAILED: meters: statistic at 0130 is 1, expected 2
    CHECK FAILED: errors: learn record way 0 set 25 tenant 5a5 fold f73df19f363e062a, expected way 0 set b1 ...
    CHECK FAILED: errors: flow line set 67 way 0 is 800000000606f18ec6592f7825f30000, expected 0000...0000

The unpatched RTL passes errors and meters in both builds. The script's own failing case, a patch that rewords one
comment (``comment_only.patch``), is reported as not caught under both testbenches, as it must be.

The sign-off's faults check plants each patch in a copy of the project, runs the bench there, and passes when the
named run fails while it passes without the patch. In rel-1.5 it passed 5 of 5 items in 192 s, with the runs that
failed under each patch as below (the named run first)::

    PASS  faults       5 of 5 items passed, 192 s
    counter_revert_skipped  errors, meters, review1, review2, review3
    meter_token_kept        errors, meters, review1
    statistic_off_by_one    meters, errors, learn, mixed, review1, review2, review3
    learn_insert_kept       errors, learn, review1, review2, review3
    flow_line_kept          errors, review1, review3

In release 1.4 the sign-off had no fault to judge (faults not applicable in rel-1.4).

4.4 Coverage and mutants
------------------------

The table gives the sign-off's coverage and mutation figures. The mutation check drew the same 50 mutants in rel-1.4 and
rel-1.5, with the same verdict for each, and the same three survive (design review, section 2). The run that the
check names as the catch differs for three mutants (16, 24 and 108: learn in rel-1.5, reset_div4 in rel-1.4), while
ci15a and ci15b, with the two testbenches, name the same run for every mutant. The lines and branches left uncovered are the same.

==============================  ==================  ==================
figure                          rel-1.4             rel-1.5
==============================  ==================  ==================
lines covered                   99.66 %             99.66 % (1,767 of 1,773)
branches covered                99.26 %             99.26 % (673 of 678)
mutants caught, all             93.3 %              93.3 %
mutants caught, control         95 %                95 %
survivors                       8, 25, 96           8, 25, 96
gate-level runs                 24 of 24            24 of 24
==============================  ==================  ==================

The gate-level runs are the twelve runs on the synthesized and on the final netlist, each from three random starts and
from all ones.

5 CI
====

CI runs the same seven steps as in release 1.4, in three groups side by side. The table gives each step's time in
seconds, before the change (ci15a, at the release 1.4 sources of commit ce262db), after it (ci15b, commit 772b833),
and with the sign-off's bench, mutation and coverage checks run a second time beside the others, in folders of their
own, to stand for a second configuration's (ci15c, commit 3599755, ``CI_SECOND_CONFIG=1``).

========================================  ========  ========  ========
step                                      ci15a     ci15b     ci15c
========================================  ========  ========  ========
testbench (``make test``)                 177       84        137
sign-off lock, design, bench, mutants     1,677     243       252
coverage                                  1,670     91        135
flow to global placement                  220       268       322
equivalence                               20        21        18
floorplan and abstract cases              2         2         2
four-state check                          0         0         0
second configuration's checks             --        --        291
whole CI                                  1,855     327       389
========================================  ========  ========  ========

CI now takes 5.5 minutes against its aim of 20, and 6.5 minutes with a second configuration's checks beside the
block's. What bounds it now is the mutation check (240 s, of which 73 s build and the rest 50 mutants' runs) and the
flow group. The mutation check drew the same 50 mutants in ci15a and ci15b, and every mutant's verdict and catching
run are the same (``mutants.csv`` equal).

6 Layout
========

Synthesis gave release 1.4's netlist, and every layout stage gave release 1.4's result. The table gives the SHA-256
checksums (first 16 digits) of rel-1.5's files, each equal to rel-1.4's in all 64 digits.

==================  ==================  =========
file                SHA-256             rel-1.4
==================  ==================  =========
synthesis netlist   9d164c1883dcfdaf    equal
global placement    8e402a79ca3a55eb    equal
placed DEF          eb188264afc8ba84    equal
tree DEF            f372950b0d26821d    equal
routed DEF          efae1d7d695a2853    equal
ECO DEF             8ee921ac3407a592    equal
final DEF           faab1f2158218876    equal
final netlist       d7765b45d65a490f    equal
==================  ==================  =========

The layout picture of rel-1.4 (``runs/img/layout.png``) therefore stands for rel-1.5, and the timing, power and
layout figures of the sign-off equal rel-1.4's (section 7).

7 Sign-off
==========

The sign-off command ended SIGNOFF PASS with 29 checks passed, the faults check now among them, and the goals check
passed all nine of its items. Every own check passed, the line-rate power was 149.965 mW against 152.18, and ``make``
ended with exit 0. ``runs/signoff.csv``, written again by ``--record``, equals release 1.4's byte for byte. Excerpt of
the report::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 796 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 192 s
    SIGNOFF PASS brecon_rxd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    figures: bench_lookup_mps=531 bench_latency_max_cycles=22 synth_cells=60114 die_area_um2=40529
             power_mw=71.694 setup_slack_ns=0.08348 hold_slack_ns=0.003184

The figures of the own checks equal rel-1.4's: insertion 337.6, 395.6 and 335.8 ps, SRAM leads 35.7 to 52.5 and 32.5
to 68.9 ps, skew 72.4 ps, SLVT 5.0 %, 16 of 16 scan chains, the clock-pair table equal line for line, gate timing 0
failed in four sessions, and the hand-off read-back within 5 ps. The hand-off views equal rel-1.4's byte for byte, but
for the GDS, whose 292 date stamps (library and structure headers) alone differ, which a one-off comparison of its
records read. The rtl check notes 191 of 58,660 compare points on random cycles (194 in rel-1.4).

8 Open items
============

* The speed-up rests on Verilator's splitting of processes at their top-level statements. A fork-join added at the top
  of a run must sit inside an if, or the C++ does not compile, which fails the build loudly.
* The four-state simulator's cycle counts differ from Verilator's in seven runs, with the release 1.4 testbench as with
  this one. Its runs are compared with references of its own, and the cause was not looked into.
* The check_stats guard for a call that compares nothing has not been seen to fail, and the drain_learn guard cannot
  fire (section 4.2).
* The sampled check_sets reads at most 24 sets a call, so counter_revert_skipped and flow_line_kept are seen only on
  the sets it samples.
* As in release 1.4: the SRAM leads keep about 7 ps to either edge of their window, the final-netlist proof by the
  equivalence tool gives no answer (the final netlist equals rel-1.4's), the rtl check rests 191 points on random
  cycles, and functional broadcasts are not planned.
