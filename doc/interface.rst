Interface
=========

The lockstep checker (``lsc``) has three clocks, two resets, the tap ports of
five FFT engine pairs, the fault outputs, an AXI4-Lite slave, the pass-through
bus and the scan ports. Everything here is what an integrator or a testbench
sees at the pins and in the registers.

Clocks and resets
-----------------

=============== ===== ============ ===================================================
Port            Dir   Period       Use
=============== ===== ============ ===================================================
``core_clk``    in    888.889 ps   RCK, DCK and the top's checking logic
``cfg_clk``     in    1777.778 ps  AXI4-Lite register block; rising edges aligned with
                                   every second ``core_clk`` rising edge at the pins
``dsp_clk``     in    1000 ps      pass-through only, asynchronous to both others
``core_rst_n``  in    async        core reset, active low, at least 32 ``core_clk``
                                   cycles
``cfg_rst_n``   in    async        register block reset, active low, at least 32
                                   ``cfg_clk`` cycles
=============== ===== ============ ===================================================

The largest skew between the ``core_clk`` and ``cfg_clk`` pins, in either
direction, is 30 ps. There is no reset for ``dsp_clk``.

Each reset asserts asynchronously and is released through a reset synchronizer
(two flops with asynchronous clear), followed by two plain flops, so that both
edges of the reset reach functional logic synchronously. The internal reset of a
domain therefore ends 4 cycles of its clock after the pin rises (5 in a
partition, which registers the reset once more at its boundary).

Tap ports
---------

Each engine copy has an input side (``in``) and an output side (``out``). Every
side carries the same fields, sampled on ``core_clk``.

======================================== ===== =====================================================
Port                                     Width Meaning
======================================== ===== =====================================================
``tap_<e>_<c>_<s>_valid``                1     a beat is present this cycle
``tap_<e>_<c>_<s>_sof``                  1     start of frame, with ``valid`` and ``soc``
``tap_<e>_<c>_<s>_soc``                  1     start of chirp (RCK) or of column (DCK), with ``valid``
``tap_<e>_<c>_<s>_data``                 64    two complex samples: ``[15:0]`` re and ``[31:16]`` im of
                                               the first, ``[47:32]`` re and ``[63:48]`` im of the second
======================================== ===== =====================================================

``<e>`` is ``r0`` to ``r3`` for the range engines and ``d`` for the Doppler
engine, ``<c>`` is ``a`` or ``b`` (copy B runs exactly two ``core_clk`` cycles
behind copy A), and ``<s>`` is ``in`` or ``out``. Samples are signed two's
complement. Copy A pins are on the west edge and copy B pins on the east edge.
Markers and data are only meaningful in a cycle with ``valid`` high, and the
checker compares them only when either copy's ``valid`` is high. ``valid`` is
compared in every cycle.

Range engine beats
  A chirp is 512 beats: four RX channels, channel 0 first, each of 256 samples
  (input side) or 256 bins (output side) in natural order, two per beat. Beat
  ``j`` of a chirp carries channel ``j / 128`` and samples or bins ``2i`` and
  ``2i+1`` with ``i = j mod 128``. The output side is the cube write.

Doppler engine beats
  A column is one range bin of one RX channel over all ``N`` chirps of the
  frame, ``N/2`` beats, two chirps (input side, the cube read) or two Doppler
  bins (output side) a beat, in order. Columns come in range-bin order, the 16
  channels of a bin in order, so a Doppler frame is 4096 columns. Channel ``ch``
  belongs to range slice ``ch / 4``.

Engine data rules
  Copy A and copy B must present identical valid in every cycle, and
  identical markers and data in every beat. Nothing but valid is compared
  while ``valid`` is low in both copies, so engine registers may hold any
  value then. The range engines scale
  by 1/32 (``X = DFT256(x) / 32``) and the Doppler engine by 1/16
  (``Y = DFTN(X) / 16``). A range frame is ``N`` chirps. The Doppler engine
  starts frame ``f`` no earlier than 64 ``core_clk`` cycles after the last cube
  write of range frame ``f`` in every slice, and before the last cube write
  of range frame ``f+1``. Range frame ``f+2``'s first cube write comes no
  earlier than copy A's last Doppler output beat of frame ``f``. The four
  range engines start each frame within one chirp, and within 1,024
  ``core_clk`` cycles, of each other. Each range engine's first cube write of
  a frame comes at least 2 ``core_clk`` cycles after the first input-side
  ``sof`` of that frame in any range engine.

  A Doppler frame that follows an abandoned one is judged against the same
  bank set, so the engine reruns the abandoned frame.

Fault outputs
-------------

=================== ===== ============================================================================
Port                Dir   Meaning
=================== ===== ============================================================================
``flt_lockstep``    out   an unmasked copy mismatch (status bits 4 to 0) is held
``flt_check``       out   an unmasked Parseval, Doppler energy or deadline fault (bits 8 to 20) is held
=================== ===== ============================================================================

Both are registered outputs on ``core_clk`` and stay high until the status bits
behind them are cleared or masked. A copy mismatch in copy B's sample launched
at ``core_clk`` edge ``t`` is seen on ``flt_lockstep`` at edge ``t+6`` at the
latest.

AXI4-Lite slave
---------------

The slave runs on ``cfg_clk`` with a 12-bit address and 32-bit data. It has the
usual channels: ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``,
``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid`` and ``s_axil_rready``. Protection bits are ignored. Address
bits 1:0 are ignored. A write applies only the byte lanes whose ``wstrb`` bit
is set. No register has a writable bit in byte lane 3, so ``wdata[31:24]`` and
``wstrb[3]`` are not read. Responses are OKAY or SLVERR, so bit 0 of
``bresp`` and ``rresp`` is always 0.

The read and write channels are independent, and each handles one transfer
at a time. A write is accepted when both address and data are present, and a
read when the slave is idle. ``awready`` and ``wready`` rise together in the
cycle after both valids are sampled, and ``arready`` in the cycle after
``arvalid``; ``bvalid``, and ``rvalid`` of a register read, rise in the cycle
after the handshake edge, so a register read takes 3 ``cfg_clk`` cycles from
``arvalid`` to ``rdata``. The data of a log read follows its handshake after
at most 24 ``cfg_clk`` cycles.

Registers
~~~~~~~~~

============ ============================= ====== ============================== =====================================
Offset       Name                          Access Reset                          Contents
============ ============================= ====== ============================== =====================================
0x000        ``ID``                        RO     per revision, below            ``[31:8]`` block code, ``[7:0]``
                                                                                 stepping
0x004        ``CHIRPS``                    RW     256                            ``[8:0]`` chirps in the next range frame
0x008        ``WINDOW``                    RW     ``SQ_WIDTH-10`` in each field  ``[4:0]`` Parseval window shift,
                                                                                 ``[12:8]`` Doppler window shift
0x00C        ``DEADLINE``                  RW     0xFF_FFFF                      ``[23:0]`` core cycles from a set's
                                                                                 ready to its Doppler check end; 0 off
0x010        ``FAULT_STATUS``              RO/W1C 0                              sticky fault bits, below
0x014        ``FAULT_MASK``                RW     0                              1 masks the bit from the ``flt_`` pins
0x018        ``FAULT_INJECT``              RW     0                              forces the faults named by its bits
0x01C        ``CHIRP_INDEX``               RO     0                              ``[9:0]`` chirp within the frame
                                                                                 (engine 0, copy A, input side)
0x020        ``STATUS``                    RO     0                              ``[1:0]`` set ready, ``[3:2]`` deadline
                                                                                 timer running, ``[4]`` core in reset
0x024        ``FIRST_FAIL``                RO/W1C 0                              revision 1 and later: the first
                                                                                 failing chirp, below
0x100+16k    ``R<k>_CRC_A``                RO     0xFFFF_FFFF                    slice ``k``'s copy A cube-write CRC
0x104+16k    ``R<k>_CRC_B``                RO     0xFFFF_FFFF                    copy B
0x108+16k    ``R<k>_CHECKED``              RO     0                              ``[15:0]`` checked chirps, wraps
0x10C+16k    ``R<k>_FRAME_CHIRPS``         RO     0                              ``[8:0]`` chirps of the last completed
                                                                                 range frame
0x140        ``D_CRC_A``                   RO     0xFFFF_FFFF                    copy A cube-read CRC
0x144        ``D_CRC_B``                   RO     0xFFFF_FFFF                    copy B
0x148        ``D_CHECKED``                 RO     0                              ``[15:0]`` frames checked, wraps
0x14C        ``D_COLUMN``                  RO     0                              ``[7:0]`` ``L`` as copy A's cube
                                                                                 reads measure it, taken at the
                                                                                 second ``soc`` of each Doppler frame
0x800+8w     ``LOG_LO[w]``                 RO     --                             signatures of chirps ``4w``, ``4w+1``
0x804+8w     ``LOG_HI[w]``                 RO     --                             signatures of chirps ``4w+2``, ``4w+3``
============ ============================= ====== ============================== =====================================

Bits that the tables do not name read 0 and ignore writes. ``FAULT_INJECT``
bit 20 reads 0; ``FAULT_MASK`` bit 20 is stored. A read returns the value
that the register holds before the edge of its address handshake. The words
at 0x100 to 0x14C are copies of the partitions' status, at most 5
``core_clk`` cycles old and always whole.

The block code is 0x4C5343, "LSC" in ASCII. The stepping tells the masks
apart:

======== =============== ====================================================
Revision ``ID``          Notes
======== =============== ====================================================
0        0x4C53_4301     the frozen base
1        0x4C53_4301     the same value as revision 0, so software cannot tell
                         revision 1 from revision 0 by its ``ID``
2        0x4C53_4300     metal-only change of revision 1; no earlier revision
                         reads this value
3        0x4C53_4303     new mask set with revision 2's function; each
                         stepping bit comes from an ID cell, so a later
                         stepping can be a change of the lowest metals
4        0x4C53_4304     revision 3 laid out afresh with four repairs (see
                         the Specification, Revision 4)
======== =============== ====================================================

The stepping is a code, not a count, so software compares the whole word.
Revision 2 could change only bit 0 within the timing of revision 1's read
path, which is why its stepping is 0x00 (see the specification, Revision 2).
Software that has to tell revision 0 from revision 1 can read 0x024, which
revision 0 answers with SLVERR and revision 1 with OKAY.

``k`` runs from 0 to 3 and ``w`` from 0 to 63. A CRC register holds the CRC of
the last completed frame, and 0xFFFF_FFFF until one completes. The log window
returns the last completed Doppler frame's signatures. Words ``w`` of ``N/4``
and above return undefined data, and so does every word before the first
completed frame. A word holds 16 bits a chirp, the lower chirp number in the
lower half.

Any other address, and a write to a read-only register, answers SLVERR
whatever its strobes; a write with no strobe set to a writable register
answers OKAY and changes nothing. A read of an unmapped address returns 0. A
``CHIRPS`` write that is not a multiple of 4 from 16 to 256 answers SLVERR and
leaves the register unchanged.

A Doppler check passes if copy A's last Doppler output beat of the frame is
sampled at most ``DEADLINE`` + 2 ``core_clk`` edges after copy A's last cube
write that completes the set, and faults one edge later.

Fault bits
~~~~~~~~~~

``FAULT_STATUS``, ``FAULT_MASK`` and ``FAULT_INJECT`` share one layout.

====== ====================================================== ==========================================
Bits   Status meaning                                          Injection
====== ====================================================== ==========================================
3:0    copy mismatch in RCK0 to RCK3                           forces a mismatch in that slice's compare
4      copy mismatch in DCK                                    forces a mismatch in DCK's compare
11:8   Parseval failure of copy A in RCK0 to RCK3              fails copy A's next Parseval verdicts
15:12  Parseval failure of copy B in RCK0 to RCK3              fails copy B's next Parseval verdicts
16     Doppler energy failure of copy A                        fails copy A's next energy verdicts
17     Doppler energy failure of copy B                        fails copy B's next energy verdicts
20     frame deadline missed (either bank set)                 none
====== ====================================================== ==========================================

An injection bit acts for as long as it is set. A forced mismatch is raised in
every cycle at the compare register, so the whole path to ``flt_lockstep`` is
exercised.

First failing chirp
~~~~~~~~~~~~~~~~~~~

In revision 1, ``FIRST_FAIL`` holds the first chirp that failed Parseval
since the last clear or core reset, so that software can tell which chirp
set a ``FAULT_STATUS`` bit of 8 to 15. In the base revision 0x024 is a free
address and answers SLVERR.

====== ====== ===============================================================
Bits   Access Meaning
====== ====== ===============================================================
9:0    RO     the chirp's index in its frame (``verdict_chirp``, copy A's
              output-side index, which counts on past ``N`` until the next
              ``sof``)
13:12  RO     the slice, 0 to 3
16     W1C    1 while a failure is held; writing 1 clears the register
====== ====== ===============================================================

The other bits read 0, and bits 13:0 read 0 while bit 16 is 0. The reset
value is 0.

A failing chirp is a Parseval verdict of any slice that fails on copy A,
copy B or both, whatever the cause: the window (and the floor of revision
1), an empty queue, an overflow or an injection through ``FAULT_INJECT``
bits 15:8. A chirp that fails on both copies is one failure. ``FAULT_MASK``
does not hide failures from the register, and the Doppler energy check,
the copy compare and the deadline do not reach it. Every frame counts: the
register keeps its failure until it is cleared, and later failures of any
slice or frame leave it as it is.

The register is on ``core_clk``. A failing verdict that a slice launches at
core edge ``t`` is taken by ``FAULT_STATUS`` at edge ``t+1`` and by
``FIRST_FAIL`` at edge ``t+2``, which is 11 edges after the edge that samples
copy A's last output beat of the chirp. A read with its address handshake
after edge ``t+2`` therefore returns the failure.

A write with ``wstrb[2]`` set and bit 16 at 1 clears the register, and any
other write to it changes nothing. Either answers OKAY, and bits other than
16 are not written. The clear acts in exactly one core cycle, at the core
edge 2.5 ``cfg_clk`` cycles (5 core edges) after the write's handshake,
which is the edge at which a ``FAULT_STATUS`` clear written in the same way
acts. A read whose address handshake comes at most 2 ``cfg_clk`` edges after
the write's handshake returns the value before the clear, and a later one
the value after it.

============================================ ================================================
Case                                         Outcome
============================================ ================================================
two or more slices' failures taken at the    the lowest slice is held
same edge
a failure taken at the edge where a clear    the new failure is held: a new failure wins over
acts                                         a clear, as in ``FAULT_STATUS``
a failure taken one edge before the clear    the register is cleared and that failure is lost
acts
``core_rst_n`` alone                         the register reads 0 from the first edge of the
                                             internal core reset and keeps no failure from
                                             before or during the reset; it then takes the
                                             first failure after the reset
``cfg_rst_n`` alone                          the register keeps its value and goes on taking
                                             failures, also during the reset
a clear meeting ``cfg_rst_n``                the clear acts if its write is applied, as for
                                             every register write (Requests that meet,
                                             ``cfg_rst_n`` asserted)
a clear meeting ``core_rst_n``               the register is 0 after the reset either way
============================================ ================================================

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================== ===============================================================
Case                                           Outcome
============================================== ===============================================================
read and write of one register, same cycle     the read returns the value before the write
W1C of a status bit and a new fault of that    the bit stays set: a new fault always wins over a clear,
bit in the same ``core_clk`` cycle             which acts in exactly one ``core_clk`` cycle
log read during Doppler traffic                the read waits for a cycle in which the log macro holding the
                                               completed frame is idle; one comes at least every 16
                                               ``core_clk`` cycles, so the read never fails
log read in the cycle its Doppler frame        returns either the old or the new frame's word
completes
log read while the core is in reset, or        SLVERR, data 0
waiting when ``core_rst_n`` asserts
CRC read in the cycle its frame completes      returns either the old or the new frame's CRC, never a mix
energy fetch at a bank swap                    DCK fetches only from a set that all four slices have flagged
                                               ready, and a slice never writes its completed set
``CHIRPS`` written during a range frame        the top loaded the frame's count at the frame's first copy A
                                               input-side ``sof`` of any slice, and each slice keeps the
                                               count that it latched at its first cube write; a write counts
                                               for a frame only if its handshake comes before the edge that
                                               samples that first ``sof``
``WINDOW`` or ``FAULT_INJECT`` written while   the Parseval window and both injections act at the verdict
a chirp is in progress                         (RCK samples the window 6 core edges after the edge that
                                               samples copy A's last output beat of the chirp); DCK samples
                                               a group's Doppler window 15 core edges after the edge that
                                               samples copy A's first output beat of the group
``cfg_rst_n`` asserted                         ``bvalid`` and ``rvalid`` fall at once, and transfers in
                                               flight are dropped without a response; a write whose
                                               handshake the master saw is applied, also when its response
                                               is dropped; a write cut off at the pins changes nothing
first cycle after ``cfg_rst_n`` rises          ``awready``, ``wready`` and ``arready`` stay low until the
                                               internal reset ends (4 ``cfg_clk`` cycles); the transfer is
                                               then accepted
first cycle after ``core_rst_n`` rises         a tap beat counts if it reaches the logic after the internal
                                               reset ends; with the first ``core_clk`` edge after the pin
                                               rises as edge 1, these are copy A's beats from the one
                                               sampled at edge 3 (copy A passes two alignment registers)
                                               and copy B's from edge 5, and ``CHIRP_INDEX`` counts slice
                                               0's copy A input markers from edge 3 too; a slice then waits
                                               for the next ``sof``
============================================== ===============================================================

Pass-through
------------

=================== ===== ==== ==================================================================
Port                Dir   Edge Meaning
=================== ===== ==== ==================================================================
``pt_in_data``      in    N    512-bit word from the cube memory
``pt_in_valid``     in    N    word present
``pt_in_credit``    out   N    credit returned to the cube memory
``pt_out_data``     out   S    512-bit word to the CFAR cluster
``pt_out_valid``    out   S    word present
``pt_out_credit``   in    S    credit returned by the CFAR cluster
=================== ===== ==== ==================================================================

Data and valid pass through exactly two ``dsp_clk`` register stages north to
south, and the credit through two stages south to north. A word launched on
``pt_in_data`` with ``pt_in_valid`` at ``dsp_clk`` edge ``t`` is launched on
``pt_out_data`` and ``pt_out_valid`` at edge ``t+2``, and a credit likewise. The data stages load only with valid, so
``pt_out_data`` holds the last valid word and is unknown until the first one.
The stages have no reset. Neighbours hold valid and credit low for at least two
``dsp_clk`` cycles while they are in reset, which flushes the stages.

Scan
----

=============== ===== =================================================================
Port            Width Meaning
=============== ===== =================================================================
``test_mode``   1     1 in ``capture`` and ``shift``: bypasses the reset synchronizers
``scan_en``     1     shift enable, also the clock gates' test enable
``scan_in``     36    chain inputs
``scan_out``    36    chain outputs
=============== ===== =================================================================

Chains 0 to 5 are in RCK0, 6 to 11 in RCK1, 12 to 17 in RCK2, 18 to 23 in
RCK3, 24 to 29 in DCK, 30 to 32 in the top on ``core_clk``, 33 on ``cfg_clk``,
and 34 and 35 on ``dsp_clk``. In RTL the chains are not stitched and
``scan_out`` is driven low.
