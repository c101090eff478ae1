.. ============================================================================
.. runs.rst  Table of flow runs of ame
.. ============================================================================

==========
ame Runs
==========

The runs so far are listed below. Runs 1 and 2 were made with ``make place``
on the full-size RTL at CAND_SLOTS = 6, run 3 at CAND_SLOTS = 4 (commit
"CAND_SLOTS to 4") at 8 threads, and run 4 on the pipelined RTL with
synthesis by module (commit "Pipelined units and synthesis by module") at 6
threads.

===== =========== ========= =========== ========= ========== ===== =========== =========
Run   Stage       WNS (ps)  TNS (ns)    Hold (ps) Overflow   DRC   Area (um2)  Cells
===== =========== ========= =========== ========= ========== ===== =========== =========
1     3_place     -318      not kept    not kept  not run    -     not kept    not kept
2     3_place     -492      -355.8      -8.5      not run    -     19,985      129,092
3     3_place     -318      -244.5      -8.1      not run    -     17,697      115,748
4     3_place     -6.9      -0.01       -8.5      not run    -     18,338      117,716
5     4_cts       -177.4    -5.8        -33.7     not run    -     20,827      137,376
6     3_place     -34.0     -0.06       -8.2      not run    -     18,321      117,526
===== =========== ========= =========== ========= ========== ===== =========== =========

Run 2 changed two flow settings against run 1 at once and was slower, so both
are to be reverted. In both runs the worst path is a 35-cell carry chain
inside one stage of ``merge_list``, 1.33 ns against the 0.889 ns period, which
the flow cannot close and which needs another pipeline stage in the RTL.

Run 3 is recorded in ``run3_place.rst``, run 4 in ``run4_place.rst`` and
run 5, the clock tree of run 4's placement (``make cts`` at 6 threads), in
``run5_cts.rst``. Run 6 is the placement that ``.ci/run`` made on a clean
clone of commit "Crossing entries for the reset, the two handshakes and the
held commit and status words", at 8 threads with an empty HOME; its RTL
differs from run 4's in the reset gating of the ready and valid outputs and
the motion holding register. It passed the stage checks, the floorplan check
and ``signoff run --early``.

Synthesized cell counts against CAND_SLOTS are given in the next table
(``make synth``, figures from ``build/ame/reports/1_synth_summary.txt``).

========== ========= ============ ======== ============ ===========
CAND_SLOTS Cells     Logic cells  Flops    Clock gates  Area (um2)
========== ========= ============ ======== ============ ===========
6          119,528   112,239      29,486   310          16,926
4          106,249   100,040      25,372   308          14,962
4 (run 4)  119,470   112,346      26,415   315          16,459
========== ========= ============ ======== ============ ===========

CAND_SLOTS is set to 4, the bottom of its range and the setting nearest
50,000 cells. The design stays at about twice that figure with it set. Most of
the excess is state that the specification requires whatever the slot count:
the double-buffered left-CTU state and lists in ``merge_list`` and the list-0
cost store.
