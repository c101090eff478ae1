.. ============================================================================
.. integration.rst  Notes for integrating ame into the transcoder
.. ============================================================================

=======================
ame Integration Notes
=======================

1. Views
========

The block is handed over as the views below, all built by ``make`` from this
repository. Figures that rest on the fakeram macros' typical-style Liberty are
estimates.

================= ================================ ==================================
View              Target                           Content
================= ================================ ==================================
GDS               ``make gds``                     flat layout, macros as black boxes
LEF               ``make views``                   abstract with pins and obstructions
Liberty           ``make views``                   SS and FF timing models
Netlist           ``make views``                   scan-inserted netlist
SPEF              ``make views``                   extracted parasitics
SDC               ``constraints/``                 func and shift modes
================= ================================ ==================================

2. Clocks and Resets
====================

``clk`` and ``hclk`` are asynchronous and need no phase relation. The block
synchronizes ``rst_n`` itself. ``hresetn`` must be released synchronously to
``hclk``, as AMBA requires, because the block uses it directly. Software must
commit a configuration before the first CTU after power-up, since the active
configuration has no reset.

3. Streams
==========

The motion and pixel sources must give both streams of a CTU the same sequence
number. After a core reset they may restart at any CTU: the engine realigns
them. The result sink may stall at will. A long stall holds the next CTU's
motion stream once the engine's 64 decision entries are full.

4. Encoder Settings
===================

The decisions hold only for the VVC operating point of the specification
(section 2): 64x64 CTU, six-parameter affine on, subblock temporal merge and
temporal motion prediction off, bi-prediction CU weights off, and
MaxNumSubblockMergeCand equal to LIST_SIZE. A CU decided as HEVC motion keeps
its HEVC vectors unit by unit, so the encoder codes it with VVC's regular inter
tools.

5. Floorplan and Power
======================

Stream pins and the clock are on the west edge, results on the east edge, and
the AHB and scan pins on the north edge. The square keep-out a third in from
the east edge is reserved for the chip's process and thermal monitor, and the
block has no cells and no M1 to M4 wires there. The chip grid joins the block's
M9 straps at their ends on the north and south edges. M8 and M9 carry only
power.
