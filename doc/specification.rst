.. ============================================================================
.. specification.rst  Function, schedule and implementation plan of ame
.. ============================================================================

===================
ame Specification
===================

1. Design
=========

ame is the affine merge reuse engine of an HEVC-to-VVC transcoder. For each
64x64 luma CTU it takes the decoded HEVC CU tree and motion, the source CTU and
one 128x128 reference window per list. For every CU it scores the CU's own HEVC
motion, a six-parameter least-squares fit of that motion, and the entries of the
normative VVC affine merge list, and it sends one decision per CU. Ports,
stream formats and registers are given in the interface document; this document
gives the function and the implementation.

The block is one flat ASAP7 macro, top module ``ame``, on a 1.125 GHz core
clock ``clk`` and a 500 MHz fabric clock ``hclk``. Four engines serve the
transcoder, and each keeps pace with two 2160p50 channels. A 2160p picture has
60 x 34 = 2,040 CTUs, so one engine finishes 2 x 50 x 2,040 = 204,000 CTUs per
second, which is at most 5,514 core cycles per CTU for every CTU.

2. Operating Point
==================

The decisions are correct only for a VVC encoder that codes its parameter sets
as follows, because the decoder derives the merge list again.

* CTU size 64x64.
* Affine enabled with the six-parameter model, subblock temporal merge off and
  temporal motion prediction off, so no candidate of the subblock merge list
  comes from a collocated picture.
* Bi-prediction CU weights off.
* MaxNumSubblockMergeCand equal to the LIST_SIZE register.

3. Conventions
==============

Positions (x, y) are luma samples relative to the CTU's top-left sample. A unit
is a 4x4 block. Unit (u, v) has z-index z(u, v), formed by interleaving the
bits of u and v with u in the even positions. A CU at (x, y) of size w has
``log2 w`` = L, covers the units with z-index from z(x/4, y/4) to
z(x/4, y/4) + w^2/16 - 1, and has n = w/4 units on a side.

Vectors are 18-bit 1/16 pel. HEVC vectors are 16-bit quarter pel and are
widened by a left shift of 2. Two helper functions are used throughout:

* round7(v) = (v + 64 - (v >= 0)) >> 7, the rounding of H.266 clause 8.5.2.14,
  which takes an exact half toward zero.
* clip18(v) = min(max(v, -131,072), 131,071).

Motion of a position has a direction dir (0 none, 1 list 0, 2 list 1,
3 both), and for each used list a vector and a reference index.

4. CTU Schedule
===============

A CTU runs in the fixed order below, for S candidate slots per CU
(``CAND_SLOTS``, 4 to 8, 4 in this design).

======================== =============== ==========
Phase                    Cycles          S = 4
======================== =============== ==========
Load: header, source,    641             641
list-0 window, motion
Pass 0                   256 S + fill    1,044, up to 1,490
                                         over 8x8 CUs
List-1 window            512             512
Pass 1                   256 S + fill    1,044, up to 1,490
                                         over 8x8 CUs
Decision drain           about 20        20
Total                                    about 3,261, up to
                                         4,150 over 8x8 CUs
======================== =============== ==========

The motion stream (292 beats) loads in parallel with pixel part 0. The next
CTU loads only after the last decision of the current one, since the load
overwrites the motion field, the line records and the CU table.

Within a pass, CUs go in z-order, slots in order within a CU, and subblocks in
raster order within the CU, one subblock a cycle. A CU of n x n units takes
n^2 S cycles in every pass, whether it is inside the picture, intra or inter. A
subblock that is not scored keeps its cycle idle. With four slots the list of
an 8x8 CU can take longer to build than the 64 cycles of the CU before it, so
a pass over 8x8 CUs waits for the list builder (section 13.2). A pass over
sixty-four intra 8x8 CUs then takes 1,435 to 1,485 cycles, and one over
sixty-four inter 8x8 CUs 1,302 to 1,354, against 1,025 to 1,150 for the other
trees measured in the run 17 record (section 1). The CTU interval reaches
4,141 and 3,879 cycles, within the 5,514 of section 1.

After a core reset, each input discards beats until its first-beat marker. When
both headers are held, their sequence numbers are compared: with
d = (motion seq - pixel seq) mod 2^16, d = 0 starts the CTU, 1 <= d < 2^15
makes the pixel input discard up to its next header, and otherwise the motion
input discards. The same rule applies at every CTU.

5. CU Table
===========

The CU tree beat gives the CUs in z-order. A CU is inside the picture when its
top-left sample, at (64 ctu_x + x, 64 ctu_y + y), lies inside the picture.
Only such CUs are scored and reported; the HEVC tree places every CU wholly
inside or wholly outside a picture whose sizes are multiples of 8. A CU is
intra when its first unit has dir 0. CU k of the tree owns entry k of
``u_control_points``.

6. Neighbour Motion
===================

The list of a CU reads the positions below, with w = h = the CU size.

======= =============== ===========================
Name    Position        Use
======= =============== ===========================
A0      (x-1, y+h)      inherited left, corner 2
A1      (x-1, y+h-1)    inherited left, corner 2
A2      (x-1, y)        corner 0
B0      (x+w, y-1)      inherited above, corner 1
B1      (x+w-1, y-1)    inherited above, corner 1
B2      (x-1, y-1)      inherited above, corner 0
B3      (x, y-1)        corner 0
======= =============== ===========================

A position is unavailable when it lies outside the picture. Otherwise its
motion is found as follows.

* y = -1: line record of unit floor(x/4), that is record 1 for x = -1 and record
  2 + x/4 for x >= 0. Available when its dir is not 0.
* x = -1 and 0 <= y <= 63: left CTU edge unit y/4 (section 11). Unavailable when
  the header's left_avail is 0 or the left state is lost, otherwise available
  when its dir is not 0.
* 0 <= x, y <= 63: the CTU's own HEVC motion, widened. Available when the unit's
  z-index is below the CU's first z-index and its dir is not 0.
* y = 64, or x = 64 with y >= 0: below or right of the CTU, not yet coded, so
  unavailable.

Only line records and the left CTU can be affine. A CU of the same CTU is never
inherited from, because the list is built from the state at the start of the
CTU, so that both passes score the same list.

7. Affine Merge List
====================

7.1 Order
---------

The list is built in the VVC order of the derivation process for subblock-based
merging candidates in ITU-T H.266, with the two temporal sources absent:

1. Inherited from the left: the first of A0 and A1 that is available and affine.
2. Inherited from above: the first of B0, B1 and B2 that is available and affine.
3. Constructed from corners 0, 1 and 2 (six-parameter).
4. Constructed from corners 0 and 1 (four-parameter).
5. Constructed from corners 0 and 2 (four-parameter).
6. Zero candidates until the list holds LIST_SIZE entries.

An entry is added only while the list holds fewer than LIST_SIZE entries. The
list is not pruned, and entry i has merge index i.

7.2 Inherited Candidates
------------------------

A left neighbour in the left CTU is the CU of the left edge record for its
8-row band: xN = -size and yN = 8 y8, with size, y8, control points and
model from the record. An above neighbour in a line record is the CU at
xN = 4 cu_x4 with width 2^log2_width, whose bottom edge is the CTU's top edge.
For it the VVC line-buffer rule applies: the base vector is the motion of its
bottom-left unit (record 2 + cu_x4, or record 0 when cu_x4 < 0), the second
vector that of its bottom-right unit (record 1 + cu_x4 + width/4), both taken
as lying at y = 0, and the model is four-parameter, while the CU keeps the
neighbour's number of control points.

For each list X that the neighbour uses, with LN = log2 of its width:

* Left neighbour: mvScale = cp0 << 7; dHorX = (cp1.x - cp0.x) << (7 - LN);
  dVerX = (cp1.y - cp0.y) << (7 - LN). A six-parameter neighbour gives
  dHorY = (cp2.x - cp0.x) << (7 - LN) and dVerY = (cp2.y - cp0.y) << (7 - LN),
  a four-parameter one dHorY = -dVerX and dVerY = dHorX. The reference point
  is (xN, yN).
* Above neighbour: mvScale = BL << 7; dHorX = (BR.x - BL.x) << (7 - LN);
  dVerX = (BR.y - BL.y) << (7 - LN); dHorY = -dVerX; dVerY = dHorX. The reference
  point is (xN, 0).

Control point k at (xk, yk), which is (x, y), (x + w, y) and, for a
six-parameter neighbour, (x, y + h), is

* cpk.x = clip18(round7(mvScale.x + dHorX (xk - xN) + dHorY (yk - yN)))
* cpk.y = clip18(round7(mvScale.y + dVerX (xk - xN) + dVerY (yk - yN)))

The candidate takes the neighbour's dir, reference indices and model. Unused
control points and lists are 0.

7.3 Constructed Candidates
--------------------------

Corner 0 is the motion of the first available of B2, B3 and A2. Corner 1 is
that of B1, then B0. Corner 2 is that of A1, then A0. A combination exists when
all its corners are available and, for at least one list X, every corner uses
X with one reference index. The candidate uses exactly those lists.

* Corners 0, 1, 2: six-parameter, cp0, cp1, cp2 = the corner vectors.
* Corners 0, 1: four-parameter, cp0, cp1 = the corner vectors.
* Corners 0, 2: four-parameter, cp0 = corner 0, and with the square CU
  cp1.x = clip18(c0.x + c2.y - c0.y), cp1.y = clip18(c0.y - c2.x + c0.x).

7.4 Zero Candidates
-------------------

A zero candidate is four-parameter with all control points 0 and reference
index 0, on list 0 in a P slice and on both lists in a B slice.

7.5 Scoring the List
--------------------

An entry is scored only when every list it uses has the window's reference
index (header ref0 or ref1), and in a P slice only when it does not use list 1.
An entry is a duplicate of an earlier one when both have the same dir and the
same reference index, cp0 and cp1 in each used list, and the same effective cp2
there. The effective cp2 of a four-parameter entry is
(cp0.x - (cp1.y - cp0.y), cp0.y + (cp1.x - cp0.x)), without clipping. A
duplicate is not scored, and the decision names the first occurrence.

8. Slots
========

Slot 0 holds the CU's own HEVC motion, unit by unit. For a CU of 16x16 or
larger, slot 1 holds the fit (section 9), as an affine AMVP candidate; VVC
allows affine AMVP only from 16x16. The remaining slots take the scored merge
entries in list order, starting at slot 1 for an 8x8 CU and at slot 2 otherwise.
Slots left over are idle. A CU outside the picture, or an intra CU, has no
valid slot.

9. Least-Squares Fit
====================

For a CU of n x n units (n >= 4) and list X, the fit exists when every unit
uses X with the window's reference index (list 1 only in a B slice). With v the
widened vector of unit (i, j), column i and row j, and k(i) = 2i - n + 1:

* S = sum of v, Sx = sum of k(i) v, Sy = sum of k(j) v, per component.
* A = (S + n^2/2) >> log2(n^2).
* D1 = (6 Sx R + 2^19) >> 20, D2 = (6 Sy R + 2^19) >> 20, with R = 17,476,
  2,081 and 257 for n = 4, 8 and 16, which is 2^20 / (n (n^2 - 1)) rounded.
* cp0 = clip18(A - ((D1 + D2 + 1) >> 1)), cp1 = clip18(A - ((D1 + D2 + 1) >> 1) + D1),
  cp2 = clip18(A - ((D1 + D2 + 1) >> 1) + D2).

Shifts of negative values are arithmetic. This is the least-squares plane
through the unit centres, with its slopes over the CU width in D1 and D2. The
fit is six-parameter and uses the lists for which it exists. The multiplies
use column compression, as in Bickerstaff, Swartzlander and Schulte, Analysis
of Column Compression Multipliers, section 2.

10. Scoring
===========

10.1 Subblock Vectors
---------------------

For an affine candidate and list X, with L = log2 of the CU size:
mvScale = cp0 << 7, dHorX = (cp1.x - cp0.x) << (7 - L),
dVerX = (cp1.y - cp0.y) << (7 - L), and dHorY, dVerY from cp2 as in section 7.2,
or -dVerX and dHorX for a four-parameter candidate. Subblock (i, j) has

* mv.x = clip18(round7(mvScale.x + dHorX (4i + 2) + dHorY (4j + 2)))
* mv.y = clip18(round7(mvScale.y + dVerX (4i + 2) + dVerY (4j + 2)))

Every sum fits 27 bits signed. The hardware forms it with one accumulator per
component, which adds 4 dHorX along a row and restarts each row from its
first value. The scored vectors leave out the bandwidth fallback of H.266
clause 8.5.5.9, which makes a decoder use one vector for a whole CU of extreme
spread. That changes only the cost estimate, because the left state stores the
fallback motion (section 11).

For list X of a CU whose direction is dir, with the gradients above and
P = 2048 + dHorX and Q = 2048 + dVerY, the fallback is taken when

* dir is 3 and the product of ((abs(P) + abs(dHorY)) >> 9) + 9 and
  ((abs(dVerX) + abs(Q)) >> 9) + 9 exceeds 225, or
* dir is 1 or 2 and the product of (abs(P) >> 9) + 9 and (abs(dVerX) >> 9) + 9,
  or that of (abs(dHorY) >> 9) + 9 and (abs(Q) >> 9) + 9, exceeds 165.

A decoder then gives every subblock of the CU the centre vector, mv.x =
clip18(round7(mvScale.x + (dHorX + dHorY) w / 2)) and mv.y =
clip18(round7(mvScale.y + (dVerX + dVerY) w / 2)).

Slot 0 uses the HEVC vector of unit (x/4 + i, y/4 + j), widened.

10.2 Weights
------------

In pass p (list p), a subblock has weight 1 when its motion uses both lists,
2 when it uses list p alone, and 0 otherwise. For slot 0 the motion is the
unit's, for other slots the candidate's. A subblock whose top-left sample lies
outside the picture has weight 0. Slot 0 marks a reference mismatch when a
unit uses list p with a reference index other than the window's.

10.3 Fetch and SAD
------------------

The fetch position of subblock (i, j) is
rx = clamp(x + 4i + 32 + ((mv.x + 8) >> 4), 0, 124) and
ry = clamp(y + 4j + 32 + ((mv.y + 8) >> 4), 0, 124), in window samples.
The SAD is the sum over r, c = 0..3 of
abs(W(rx + c, ry + r) - S(x + 4i + c, y + 4j + r)), with W the window of the pass
and S the source.

10.4 Cost
---------

P0 and P1 are the sums of weight times SAD over the candidate's subblocks in
passes 0 and 1. The distortion is D = (P0 + P1 + 1) >> 1, which is the SAD of a
one-list candidate, the rounded mean of the two SADs of a bi-predicted one, and
for slot 0 the sum with each subblock counted by its own direction. The rate is
(lambda b + 128) >> 8, where b is BITS of the CU's size code and of the slot's
kind (0 for slot 0, 1 for the fit, 2 + merge index for a merge entry). The cost
is min(D + rate, 2^24 - 1).

11. Decision
============

For a CU inside the picture:

* An intra CU gets mode 0.
* If slot 0 marked a reference mismatch in either pass, the CU gets mode 1
  with the slot-0 cost, because the windows do not hold its references.
* Otherwise the valid slot with the least cost wins, the lowest slot on a tie.
  Merge slots take part only when merge is allowed.

Merge is allowed unless the left state is lost and x = 0, or one of A0, A1, A2,
B0, B1, B2 and B3 lies in the CTU inside a CU that was already decided as
mode 2 or 3. The decoder derives the list from the decided motion, so such a
CU would see another list.

The decision word (interface section 5) is written into entry k. For a CU
whose right edge is the CTU's right edge, the decision also sets the left
state of the next CTU: for each 8-row band, the record (affine for modes 2 and
3, model, size, top y8, dir, window reference indices of the used lists and
control points), and for each unit row j the edge unit motion. That is nothing
for mode 0, the HEVC motion of unit (15, y/4 + j) widened for mode 1, and for
modes 2 and 3 the motion a VVC decoder stores for subblock (n - 1, j) of each
used list, with the window's reference indices. That is the centre vector
when the list takes the bandwidth fallback (section 10.1), and the subblock
vector otherwise.

When the CTU completes, this state becomes the left state. The next CTU finds
it lost when its header says the left CTU is available but the completed CTU
was not at (ctu_x - 1, ctu_y), or a core reset came between.

12. Clocks, Resets and Modes
============================

12.1 Clocks
-----------

The clocks are listed below. They are asynchronous to each other.

========= ====== ========== =================== =================
Clock     Mode   Period     Setup uncertainty   Hold uncertainty
========= ====== ========== =================== =================
``clk``   func   0.889 ns   27 ps               8 ps
``hclk``  func   2.0 ns     60 ps               8 ps
``clk``   shift  10 ns      27 ps               8 ps
``hclk``  shift  10 ns      60 ps               8 ps
========= ====== ========== =================== =================

In shift, ``scan_en``, ``scan_mode`` and ``rst_n`` are 1 by case analysis,
since the tester holds reset released through a shift; in func ``scan_en``
and ``scan_mode`` are 0. Every crossing between the clocks is bounded to one core period,
0.889 ns, and ``rst_n`` likewise to its synchronizer.

12.2 Resets
-----------

All logic resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` passes a two-flop synchronizer, which ``scan_mode`` bypasses.
``rst_n`` is held high whenever ``scan_mode`` is 1, and the bypass is not
timed. ``hresetn`` is released synchronously to
``hclk`` and is used directly, so an AHB transfer in the first cycle after it is
taken. A register with a reset sits behind a clock gate that opens during its
domain's reset. The commit, staging and active configuration registers have no
reset, and their gates open only on their own loads, so no reset can overwrite
them.

12.3 Scan and Clock Gating
--------------------------

Scan is full, with sixteen chains: fifteen on ``clk`` and one on ``hclk``,
balanced within each domain. No chain mixes clocks or ends on a synchronizer's
first stage. The chains are stitched by location after placement. Every
register bank with an enable is clocked through the ``clock_gate`` wrapper
around an ICG cell, whose test enable is ``scan_en``.

13. Units
=========

The block was estimated at about 50,000 cells. Synthesis of the frozen RTL at
CAND_SLOTS = 4 measured 122,122 cells, of which 26,401 are flops and 306
clock gates, because the function needs the double-buffered left-CTU state and
lists of merge_list and the list-0 store at any slot count, and the units were
pipelined for the clock. The block's size is therefore about 122,000
synthesized cells (estimate about 50,000). The units are listed below with
their first size estimates.

=================== ====================================================== ========
Module              Function                                               Cells
=================== ====================================================== ========
ame                 top, structural                                        0
ahb_registers       AHB-Lite slave and register file                       1,500
config_crossing     commit and status handshakes, staging and active       600
reset_synchronizer  wrappers                                               100
bit_synchronizer
clock_gate
sram_*              macro wrappers                                         600
motion_ingest       motion stream, CU table, motion field and line writes  2,500
pixel_ingest        pixel stream, source and bank writes                   1,000
affine_fit          fit per CU and list                                    7,000
dadda_multiplier    column compression multiplier                          in users
merge_list          list builder, left state                               11,000
ctu_sequencer       schedule, stream alignment                             800
subblock_vectors    subblock vectors, slot-0 motion                        2,500
fetch_address       rounding, clamp, bank addresses                        1,200
tile_align          640-bit capture, tile select, byte align               4,500
sad_tree            sixteen differences and their sum                      1,500
cost_store          sums, list-0 store, rate, saturation                   16,000
mode_decision       decision, merge rule, left state                       1,500
result_stream       control point port, decision readout                   800
=================== ====================================================== ========

13.1 Scoring Pipeline
---------------------

The scoring pipeline takes one subblock a cycle through the stages below. A
token with the CU, slot and subblock moves with the data.

======= ================= ==============================================================
Stage   Unit              Work
======= ================= ==============================================================
I       ctu_sequencer     issue, slot-0 motion field read
V       subblock_vectors  accumulator (one add and a restart mux), weights
A       fetch_address     round to full pel, add position, clamp, bank and source addresses
R       tile_align        SRAM read, 640 bits captured beside the bank pins
C       tile_align        transfer to the convergence, tile select by parity
T       tile_align        horizontal byte align
D       sad_tree          vertical align and sixteen absolute differences
S1, S2  sad_tree          column compression and final add
K       cost_store        per-candidate sum
L       cost_store        mean with the stored list-0 sum in pass 1, low half of the rate add
Q       cost_store        high half of the rate add, saturation
======= ================= ==============================================================

The cost is registered 11 cycles after the candidate's last subblock vector,
within the 13-cycle bound that lets the decision read a fixed slot. The rate
term and the list-0 sum are read while the candidate's subblocks run. A 4x4
block at any position spans at most 2 x 2 tiles, and the four tiles have
distinct row and column parities, so bank 2 (row parity) + (column parity)
supplies each one with a single read. A tile (tx, ty) of the window sits in
its bank at address 16 (ty >> 1) + (tx >> 1).

13.2 List Builder
-----------------

The list of the next CU is built while the current CU is scored. The builder
reads the motion field only in cycles where slot 0 does not, the line records,
the left state flops and the fit word of ``u_control_points``. If a list is not
ready at a CU start, the pass waits; the throughput figure shows any such
wait.

14. Memories
============

The memories are the kit's fakeram macros, listed below. ``fakeram7_64x256``
and ``fakeram7_128x64`` have the project's own behavioural models, since the
kit ships only empty modules for them.

======================= ================= ============== ===================================
Instance                Macro             Size (um)      Content
======================= ================= ============== ===================================
u_ref_bank0..3          fakeram_256x128   16.72 x 84.0   window tiles by parity
u_source                fakeram_256x128   16.72 x 84.0   source tiles, address 16 ty + tx
u_motion_field          fakeram_256x128   16.72 x 84.0   HEVC unit words by z-index
u_control_points        fakeram7_64x256   33.25 x 46.8   fit word, then decision word, per CU
u_above_line            fakeram7_128x64   16.72 x 21.6   line records, two words each
======================= ================= ============== ===================================

Line record r sits at words 2r (bits 63:0) and 2r + 1 (bits 92:64). The line
takes 68 of the 128 words, so it is held once rather than double-buffered: the
next CTU loads only after the current one is decided. The fit word has the
layout of a decision word with mode 2, six_param 1 and cost 0.

15. Floorplan
=============

The die is a rectangle 1.5 times as wide as tall. Utilization, counting
standard cells, taps and macros over the core area, must be 54% on the routed
database. Taps, hold buffers on about 1,165 SRAM inputs, scan hold buffers,
the clock tree and repair add 15 to 35% to the synthesized cell area, so the
trial floorplan assumes about 12,500 um2 of routed cells. With 10,344 um2 of
macros, (12,500 + 10,344) / 0.54 = 42,300 um2 gives a die of about 252 x 168 um.
The outline is fixed at RTL freeze from the first full pass. That pass built
its tree with 21,257 um2 of cells, and with 8% growth for the closure still
to come the die is 311.04 x 207.36 um (64,497 um2), which puts the routed
design at 53.8%. The routed figure must lie within one point of 54% (53.0 to
55.0%). A point is 623 um2 of cells on the core of 62,276 um2. That is about
60% of the 5% of cell area that the 8% holds for repair on the routed database,
the only part of the growth not measured before the outline was fixed.

The placed database must lie between 45.8 and 50.7%. Passes routed on this
outline grew by 4.3 to 4.7 points from placement to the routed database, and
the outline assumes 7.2 points (18,473 um2 of cells at the first full pass's
placement against 22,957 um2 routed). The placed band is therefore the routed
range less 7.2 points at its low end and less 4.3 points at its high end. A
placement inside it can still miss the routed target, which is judged only on
the routed database.

The keep-out square for the chip's process and thermal monitor has a side of
sqrt(0.08 x die area), about 72 um, its centre a third of the die width in
from the east edge and at half the height. It holds no cells and no M1 to M4
wires.

The six 84 um banks stand in one row along the south edge, flush with the
south and west edges, in the order u_ref_bank0 to u_ref_bank3, u_source,
u_motion_field. They are mirrored in pairs so that their pin edges face each
other across three channels of about 8 um, which hold the capture registers
and hold buffers and get their taps by script. The row is about 124 um wide and
ends about 15 um west of the keep-out on the trial die. The 640-bit convergence
sits north of the row, over the reference and source channels. The cost store,
decision and result stream sit east of the keep-out beside the result pins, and
u_control_points and u_above_line south of it. Stream pins and ``rst_n`` are on
the west edge north of the bank row, result pins on the east edge, and
``clk``, the AHB and the scan pins on the north edge.

``clk`` enters on M5 of the north edge at x = 161.388 um. The first routed
pass had its clk sinks centred at x = 161.864 um, and the pin lies on the last
M5 track at least 10 um west of the keep-out (whose west side is at
171.396 um). The tree's top buffer is placed just below the pin.

Signals route on M1 to M7. The grid has M1 rails and M8 and M9 straps that
carry power only, fed at the ends of the M9 straps on the north and south
edges. Static IR drop must stay under 3% per rail, with 2 mW for each SRAM.

16. Budgets
===========

The port budgets are external delays against the mean clock arrival at the
registers. The internal time left after them and the setup uncertainty is
listed below.

================ =========== =========== ============
Path             Budget      Internal    Period share
================ =========== =========== ============
motion in        400 ps      462 ps      52%
pixel in         445 ps      417 ps      47%
result out       355 ps      507 ps      57%
AHB in and out   1,000 ps    940 ps      47%
================ =========== =========== ============

An SRAM read gives about 240 ps of clock-to-output with the 10% derate of its
typical-style view, which leaves about 600 ps to the capture registers. Placed
timing at SS, with scan flops, clock gates, 5% OCV and uncertainty, must be
within 5% of the period (44 ps) before routing starts. The core clock tree
targets under 35 ps of skew and under 400 ps of insertion at SS. A trunk from
the west edge took about 150 ps of the first routed pass's 497 ps, and the
north pin saves about 85 ps of it, so insertion is budgeted as about 70 ps of
trunk and at most 320 ps from the root to the latest sink at SS. The upper
levels of the tree are routed on M6 and M7, the tree is balanced again on the
global route's parasitics, and insertion is checked after the tree stage,
before detailed routing.

SLVT cells are at most 32% of cells throughout. At exit, RVT cells are at least
30% of cells with no setup or hold violation in any mode. The list-0 store and
the configuration logic carry most of the RVT share, while the accumulator
loop and the SRAM read paths keep fast cells.

17. Known Limits
================

* The scored subblock vectors leave out the bandwidth fallback of VVC, which
  changes only the cost estimate (section 10.1).
* Conformance of the list derivation has been checked against this text and the
  project's model only, not against a reference decoder.
* The active configuration is undefined from power-up until the first commit.
