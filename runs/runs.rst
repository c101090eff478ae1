.. ============================================================================
.. runs.rst  Table of flow runs of ame
.. ============================================================================

==========
ame Runs
==========

The runs so far are listed below. Each was made with ``make place`` on the
full-size RTL at CAND_SLOTS = 6.

===== =========== ========= =========== ========= ========== ===== =========== =========
Run   Stage       WNS (ps)  TNS (ns)    Hold (ps) Overflow   DRC   Area (um2)  Cells
===== =========== ========= =========== ========= ========== ===== =========== =========
1     3_place     -318      not kept    not kept  not run    -     not kept    not kept
2     3_place     -492      -355.8      -8.5      not run    -     19,985      129,092
===== =========== ========= =========== ========= ========== ===== =========== =========

Run 2 changed two flow settings against run 1 at once and was slower, so both
are to be reverted. In both runs the worst path is a 35-cell carry chain
inside one stage of ``merge_list``, 1.33 ns against the 0.889 ns period, which
the flow cannot close and which needs another pipeline stage in the RTL.
