.. ============================================================================
.. interface.rst  Ports, streams and registers of ame
.. ============================================================================

=====================
ame Interface
=====================

1. Overview
===========

The engine has three streams on the core clock ``clk``, an AHB-Lite slave on
the fabric clock ``hclk`` and the scan ports. Every stream is valid/ready: a
beat is transferred on a rising ``clk`` edge where valid and ready are both
high. Once valid is high, the source holds valid, data and markers until the
beat is taken. The engine holds its result beats in the same way, except that
a core reset drops ``result_valid`` (section 7). Bit 0 is the least significant bit of every field. Signed fields are two's
complement. All positions are luma samples.

2. Ports
========

The ports are listed in the following table.

======================= ===== ========= ======================================================
Port                    Dir   Clock     Function
======================= ===== ========= ======================================================
``clk``                 in              core clock, 1.125 GHz
``rst_n``               in    async     core reset, active low
``motion_valid``        in    clk       motion beat valid
``motion_ready``        out   clk       motion beat accepted
``motion_data[127:0]``  in    clk       motion beat
``motion_first``        in    clk       first beat of a CTU
``motion_last``         in    clk       last beat of a CTU
``pixel_valid``         in    clk       pixel beat valid
``pixel_ready``         out   clk       pixel beat accepted
``pixel_data[255:0]``   in    clk       pixel beat
``pixel_first``         in    clk       first beat of a CTU
``pixel_last``          in    clk       last beat of each part
``result_valid``        out   clk       result beat valid
``result_ready``        in    clk       result beat accepted
``result_data[127:0]``  out   clk       result beat
``result_last``         out   clk       last beat of a CTU
``hclk``                in              fabric clock, 500 MHz
``hresetn``             in    hclk      fabric reset, active low, released synchronously
``hsel`` ... ``hready`` in    hclk      AHB-Lite slave inputs
``hrdata[31:0]``        out   hclk      read data
``hreadyout``           out   hclk      transfer done
``hresp``               out   hclk      0 OKAY, 1 ERROR
``scan_en``             in    test      scan shift enable, 0 in function
``scan_mode``           in    test      scan test mode, 0 in function
``scan_in[15:0]``       in    test      chain inputs, chain 15 on ``hclk``
``scan_out[15:0]``      out   test      chain outputs
======================= ===== ========= ======================================================

The stream pins and ``rst_n`` are on the west edge, the result pins on the east
edge, and ``clk``, the AHB and the scan pins on the north edge. ``clk`` is on M5
at x = 161.388 um, above the clock tree's top buffer.

The ``*_last`` inputs are not checked. The engine counts beats, so a marker on
another beat is ignored. ``motion_first`` and ``pixel_first`` are used only to
find the start of a CTU after a reset or a discard.

3. Motion Stream
================

3.1 Beat Order
--------------

One CTU takes 292 motion beats in the order below.

======= ============= ============================================================
Beat    Content       Notes
======= ============= ============================================================
0       header        ``motion_first`` high
1       line record 0 bottom-left unit of the above-left CU
2       line record 1 unit at x = -4 of the row above the CTU
3..34   line records  units at x = 0, 4, ..., 124 of the row above
35      CU tree       split flags
36..291 units         HEVC motion of the 256 4x4 units in z-order; ``motion_last``
                      on beat 291
======= ============= ============================================================

3.2 Header Beat
---------------

The header fields are listed below.

========== ========== ===========================================================
Bits       Field      Meaning
========== ========== ===========================================================
[7:0]      ctu_x      CTU column
[15:8]     ctu_y      CTU row
[31:16]    seq        CTU sequence number, equal on both input streams
[47:32]    pic_width  picture width, a multiple of 8
[63:48]    pic_height picture height, a multiple of 8
[64]       slice_b    1 for a B slice, 0 for a P slice
[65]       left_avail the left CTU is available to the decoder (same slice and tile)
[71:68]    ref0       reference index of the list-0 window
[75:72]    ref1       reference index of the list-1 window
========== ========== ===========================================================

Other bits are ignored.

3.3 Line Records
----------------

A line record holds the VVC motion of one 4x4 unit in the row above the CTU, as
the decoder stores it, and the CU that covers the unit. Its fields are listed
below. Record 0 holds only the motion of the bottom-left unit of the CU that
covers (-1, -1), which inheritance from that CU needs.

========= ========== ============================================================
Bits      Field      Meaning
========= ========== ============================================================
[17:0]    mv0.x      list-0 vector, 1/16 pel
[35:18]   mv0.y
[53:36]   mv1.x      list-1 vector, 1/16 pel
[71:54]   mv1.y
[75:72]   ref0       list-0 reference index
[79:76]   ref1       list-1 reference index
[81:80]   dir        0 unavailable or intra, 1 list 0, 2 list 1, 3 both
[82]      affine     the CU is affine
[83]      six_param  the CU uses the six-parameter model
[89:84]   cu_x4      left edge of the CU, in units of 4 samples from the CTU's left edge, signed
[92:90]   log2_width log2 of the CU width
========= ========== ============================================================

A unit outside the picture, or in a CTU that is not available, must have dir 0.

3.4 CU Tree
-----------

Beat 35 carries the HEVC coding quadtree. Bit 0 splits the 64x64 CTU. Bits [4:1]
split the 32x32 quadrants, and bits [20:5] split the 16x16 blocks, with
quadrant q and block r of it at bit 5 + 4q + r. Quadrants and blocks are
numbered in z-order (top-left, top-right, bottom-left, bottom-right). A flag
under an unsplit parent is ignored.

3.5 Unit Words
--------------

Each unit word carries the HEVC motion of one 4x4 unit, quarter pel, as below.
Units of an intra CU have dir 0.

========= ======= =========================
Bits      Field   Meaning
========= ======= =========================
[15:0]    mv0.x   list-0 vector, 1/4 pel
[31:16]   mv0.y
[47:32]   mv1.x   list-1 vector, 1/4 pel
[63:48]   mv1.y
[67:64]   ref0    list-0 reference index
[71:68]   ref1    list-1 reference index
[73:72]   dir     as in line records
========= ======= =========================

4. Pixel Stream
===============

A pixel beat holds two horizontally adjacent 4x4 tiles of 8-bit luma, the left
tile in bits [127:0]. Sample (row r, column c) of a tile is byte 4r + c. A CTU
takes two parts, which are listed below.

======= ============ ================================================================
Part    Beats        Content
======= ============ ================================================================
0       1 + 640      header, then source and list-0 window
1       512          list-1 window
======= ============ ================================================================

The header beat carries the CTU sequence number in bits [15:0] and has
``pixel_first`` high. In part 0, data beat k (k = 1 to 640) is source tile pair
(k - 1)/2 for odd k up to 255, window pair k/2 - 1 for even k up to 256, and
window pair k - 129 above 256. In part 1, beat k (k = 1 to 512) is window pair
k - 1. Source pair p covers tile row p/8 and tile columns 2(p mod 8) and
2(p mod 8) + 1 of the CTU. Window pair q covers tile row q/16 and tile columns
2(q mod 16) and 2(q mod 16) + 1 of the window. ``pixel_last`` is high on the last
beat of each part.

Window sample (wx, wy) is the reference sample at (64 ctu_x - 32 + wx,
64 ctu_y - 32 + wy), for wx and wy from 0 to 127. The transcoder pads the
window outside the picture. A P-slice CTU still sends part 1, with any
content.

5. Result Stream
================

Each CTU gives one header beat and then two beats for each CU inside the
picture, in z-order. ``result_last`` is high on the CTU's last beat. The header
beat is listed below.

========= ================ ============================================================
Bits      Field            Meaning
========= ================ ============================================================
[7:0]     ctu_x            from the motion header
[15:8]    ctu_y
[31:16]   seq
[38:32]   cu_count         number of decision pairs that follow
[39]      left_lost        the motion header says the left CTU is available, but its
                           state is lost (specification, section 11)
========= ================ ============================================================

Other bits are 0. A decision is a 256-bit word, sent as bits [127:0] and then
[255:128], with the fields below.

========== ============ ==============================================================
Bits       Field        Meaning
========== ============ ==============================================================
[2:0]      x8           CU left edge / 8
[5:3]      y8           CU top edge / 8
[7:6]      size_code    log2(CU size) - 3
[9:8]      mode         0 intra, 1 HEVC motion, 2 affine AMVP fit, 3 affine merge
[12:10]    merge_index  affine merge index, mode 3
[13]       six_param    six-parameter model, modes 2 and 3
[15:14]    dir          prediction lists, modes 2 and 3
[39:16]    cost         cost of the chosen candidate, saturated at 2^24 - 1
[255:40]   cp           control points, 18-bit 1/16 pel
========== ============ ==============================================================

Control point k of list l has its x at bit 40 + 108 l + 36 k and its y at
bit 58 + 108 l + 36 k. Unused lists and points, and every control point of
modes 0 and 1, are 0. Mode 0 and mode 1 have merge_index, six_param and dir 0.
Mode 0 has cost 0.

6. Registers
============

6.1 Access
----------

The slave decodes ``haddr[11:0]`` for 32-bit registers. An address phase is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Writes honour the
byte lanes that ``hsize`` and ``haddr[1:0]`` select, and reads return the whole
word. An unmapped address reads 0 and ignores writes, with OKAY.

6.2 Register Map
----------------

The registers are listed below. A written configuration takes effect only
through a commit.

============== ========= ====== =================================================== ==========
Offset         Name      Access Bits                                                Reset
============== ========= ====== =================================================== ==========
0x000          ID        RO     0x414D_0001                                         
0x004          CONTROL   WO     [0] COMMIT, write 1 to commit                       
0x008          STATUS    RO     [0] commit open, [1] core in reset,                  0
                                [31:16] CTUs decided since the last core reset
0x00C          LAST_CTU  RO     [7:0] ctu_x, [15:8] ctu_y of the last CTU counted    0
0x010          LAMBDA    RW     [15:0] lambda, unsigned Q8.8                         0x0400
0x014          LIST_SIZE RW     [2:0] merge list size, 1 to 5                        5
0x100 + 4 i    BITS_i    RW     [15:0] estimated bits                                see below
============== ========= ====== =================================================== ==========

Bits outside the listed fields read 0 and ignore writes, and CONTROL reads 0.
A CTU counts in STATUS[31:16] once its last decision is written, before its
results may have left. A written LIST_SIZE[2:0] of 0 is stored as 1, and one
above 5 as 5. BITS_i, with
i = 8 s + k, holds the bits of kind k for size code s (CU 8, 16, 32 and 64).
Kind 0 is HEVC motion, kind 1 the fit and kinds 2 to 6 merge indices 0 to 4.
Kind 7 is unmapped. The reset values are 8 for kind 0, 40 for kind 1 and
2 + (k - 2) for the merge kinds.

6.3 Commit
----------

A write of 1 to COMMIT copies every RW register into a commit register and
opens a four-phase handshake to the core. The core copies the commit register
into a staging register at once and acknowledges. The staging register becomes
active when the next CTU's load ends, so one CTU always uses one
configuration. A later commit replaces a staged one that is not yet active.

A commit write that arrives while the handshake is open waits, with
``hreadyout`` low, until the handshake closes. The wait is a few ``hclk``
cycles and never depends on CTU progress. The slave decides on the wait in
the address phase, before the write data is seen, so every write to byte 0 of
CONTROL waits in the same way, whether it writes 1 or 0. A write that leaves
byte 0 of CONTROL untouched neither waits nor commits. If the core is in reset while the
handshake is open, at the start of the transfer or during its wait, the
transfer ends with the two-cycle ERROR response, and the commit already open
stays pending until the core leaves reset.

Status returns by a second four-phase handshake at every CTU completion. STATUS
and LAST_CTU show the newest delivered values. The core's reset state reaches
STATUS[1] through a synchronizer.

7. Resets
=========

The two domains reset independently, and ``rst_n`` sampled low at a single
``clk`` edge is a complete core reset. The outcomes are listed below.

=========================== ==================================================================
Event                       Outcome
=========================== ==================================================================
``rst_n`` low               ``motion_ready``, ``pixel_ready`` and ``result_valid`` fall within
                            two ``clk`` edges. The CTU in flight and its unsent decisions are
                            dropped. The active configuration is kept, and a staged
                            configuration becomes active during the reset. The CTU count and
                            the last CTU position are cleared in the core.
``rst_n`` high              Each input can take a beat from the third ``clk`` edge after the
                            first edge that samples ``rst_n`` high, and discards beats until
                            its first-beat marker. The first CTU sees the left CTU
                            as lost (result header bit 39) if the motion header says it is
                            available. The cleared count and position are then sent to the
                            fabric side, so STATUS[31:16] and LAST_CTU read 0 within a few
                            ``hclk`` cycles, also when the status of the last CTU was still
                            crossing at the reset. Until then they keep their last values.
``hresetn`` low             The RW registers return to their reset values, STATUS and
                            LAST_CTU read 0. The core and its configuration are unchanged. A
                            commit whose handshake is open is either taken whole by the core
                            or dropped.
``hresetn`` high            The first transfer in the next ``hclk`` cycle is taken.
=========================== ==================================================================

8. Shared Resources
===================

The resources that two requests can meet on, and the outcome, are listed
below.

================================= ===================================================================
Resource or event                 Outcome
================================= ===================================================================
``u_motion_field``                written by the motion stream during the load. In a pass, read by
                                  slot 0 in its own cycles and by the list builder in the others.
``u_above_line``                  written during the load, read by the list builder in the passes.
``u_source``, reference banks     written during the loads, read by the scoring pipeline in the
                                  passes; a bank load waits for the end of pass 0.
``u_control_points``              fixed priority in each cycle: list builder's fit read, decision
                                  write, fit write, result read. The result read can wait, so
                                  backpressure never stalls scoring.
Fit of the next CTU against an    the fit of CU k waits, with ``motion_ready`` low, until the
unsent decision                   decision in entry k has been sent.
Commit against a CTU's load       the configuration staged before the CTU's load ends is used
                                  by that CTU; a later one by the next.
Commit during an open handshake   waits; ERROR if the core is in reset.
Sequence numbers differ           the stream that is behind discards its CTU, up to its next
                                  first-beat marker, until the numbers agree.
================================= ===================================================================
