Integration notes
=================

The lockstep checker (``lsc``) is one hard block of the radar SoC, about
202 by 283 um in the first floorplan estimate. It taps both copies of the four
range-FFT engine pairs and the Doppler engine pair, reports faults to the
safety island on two pins, holds its registers behind an AXI4-Lite slave, and
carries the cube memory's 512-bit read bus to the CFAR cluster through two
register stages. Ports, registers and behaviour are in the Interface document.
These notes add what the SoC must provide around them.

Clocks
------

=============== ============ ================================================================
Clock           Period       Source
=============== ============ ================================================================
``core_clk``    888.889 ps   RCK, DCK and the top's checking logic
``cfg_clk``     1777.778 ps  divided from ``core_clk``'s source by the SoC clock controller,
                             rising edges aligned with every second ``core_clk`` rising edge
                             at our pins
``dsp_clk``     1000 ps      pass-through only, asynchronous to both others
=============== ============ ================================================================

We time every path between ``core_clk`` and ``cfg_clk`` as a synchronous
path, because the register block drives the configuration straight into the
core logic and samples core values without synchronizers. The skew between
the ``core_clk`` and ``cfg_clk`` pins must stay within 30 ps in either
direction at every corner. The constraints add these 30 ps as inter-clock
uncertainty to setup and hold in both directions, so a larger skew is not
covered by sign-off. For example, if ``cfg_clk`` reaches our pin 40 ps ahead
of ``core_clk``, a path from a configuration register to a core register at
their shared edge loses 40 ps of hold margin, 10 ps more than we signed off.

In the ``shift`` mode every clock runs at 10 ns. The ``capture`` mode uses
the functional periods.

Resets
------

Both resets are active low. They assert asynchronously and are released
through a synchronizer followed by two plain flops, so the logic behind a
reset port leaves reset 4 cycles of its clock after the pin rises (5 in RCK
and DCK, which register the reset once more). Until then no port behind it
accepts a transfer. Because the resets act synchronously and their lengths
count in cycles, each reset's clock must run while the reset is low.

=============== ======================== ===================================
Reset           Minimum length           Logic behind it
=============== ======================== ===================================
``core_rst_n``  32 ``core_clk`` cycles   RCK, DCK and the top's core logic
``cfg_rst_n``   32 ``cfg_clk`` cycles    the AXI4-Lite register block
=============== ======================== ===================================

The minimums come to about 28.4 ns and 56.9 ns. Either reset may be asserted
alone.

``core_rst_n`` alone clears the checking state: sticky faults, deadline
timers, ready flags, Parseval queues, CRCs and counters. The fault pins
therefore fall. The registers keep their values, reads of core values return
their reset values, and a log read answers SLVERR with data 0 while
``STATUS[4]`` shows the core in reset. After the release every slice waits
for the next start of frame, and the Doppler check resumes once all four
slices have completed a frame.

``cfg_rst_n`` alone returns every register to its reset value and drops an
AXI4-Lite transfer in flight; ``bvalid``, ``rvalid`` and the readies fall as
soon as the pin asserts. The core keeps checking with the reset
configuration, and a range frame in progress keeps the chirp count it
latched. Note that ``FAULT_MASK`` returns to 0, so a fault that software had
masked reaches the fault pins again. A dropped transfer is never answered, so
the master side of this AXI4-Lite port must be reset together with
``cfg_rst_n``, or ``cfg_rst_n`` asserted only while no transfer is
outstanding.

Neither reset touches the pass-through, and there is no ``dsp_clk`` reset.
``test_mode`` bypasses the reset synchronizers in the ``capture`` and
``shift`` modes. It must be tied low in functional operation, together with
``scan_en``.

Pass-through neighbours
-----------------------

The pass-through has no reset, because a reset would drop words and credits
that the cube memory and the CFAR cluster have already counted. Its two
stages each way only hold what entered in the last two ``dsp_clk`` cycles.
The cube memory must hold ``pt_in_valid`` low while it is in reset, and the
CFAR cluster must hold ``pt_out_credit`` low while it is in reset, each for at
least two ``dsp_clk`` cycles with ``dsp_clk`` running. This flushes our
stages. After power-up, ``pt_out_valid`` and ``pt_in_credit`` are known two
``dsp_clk`` cycles after both neighbours drive known values, while
``pt_out_data`` stays unknown until the first valid word.

Engine data rules
-----------------

The checker relies on the rules of the Interface document, section "Engine
data rules". An engine pair that breaks one of them raises false faults.

* Copy B runs exactly two ``core_clk`` cycles behind copy A.
* Both copies present identical ``valid`` in every cycle, and identical
  ``sof``, ``soc`` and data in every beat. Markers and data are not compared
  in a cycle where both copies have ``valid`` low.
* The range engines scale by 1/32 (``X = DFT256(x) / 32``) and the Doppler
  engine by 1/16 (``Y = DFTN(X) / 16``). The Parseval and Doppler energy
  checks assume exactly these scales.
* A range frame is ``N`` chirps, where ``N`` is the ``CHIRPS`` register (a
  multiple of 4 from 16 to 256), written before the frame's first cube write.
* The Doppler engine starts frame f no earlier than 64 ``core_clk`` cycles
  after the last cube write of range frame f in every slice, and before the
  last cube write of range frame f+1.
* The four range engines start each frame within one chirp of each other.
* Range frame f+2 starts no earlier than the end of Doppler frame f, because
  it writes the bank set that DCK reads for frame f.

The beat layouts are in the Interface document, sections "Range engine beats"
and "Doppler engine beats". As an example, at 256 chirps a Doppler frame is
4,096 columns of 128 beats, which is 524,288 ``core_clk`` cycles or about
466 us, so range frame f+2 cannot start sooner than that after Doppler frame
f begins.

Pins and budgets
----------------

In the first floorplan the block stacks, from north to south, the top's own
region, DCK, RCK0, RCK1, RCK2 and RCK3. Each engine pair's tap pins sit on the
west and east edges beside its checker, so the Doppler pair connects near the
north end and range engine 3 near the south end. The pass-through enters at
the middle of the north edge, crosses the block on M7 and leaves at the
middle of the south edge. The block uses metal up to M7.

==================== ===================================================== ===== ====== ============ ==========================
Interface            Ports                                                 Pins  Edge   Clock        Budget outside
==================== ===================================================== ===== ====== ============ ==========================
Copy A taps          ``tap_r0_a_*`` to ``tap_r3_a_*``, ``tap_d_a_*``       670   west   ``core_clk``  320 ps in
Copy B taps          ``tap_r0_b_*`` to ``tap_r3_b_*``, ``tap_d_b_*``       670   east   ``core_clk``  320 ps in
Pass-through in      ``pt_in_data``, ``pt_in_valid``, ``pt_in_credit``     514   north  ``dsp_clk``   450 ps in and out
AXI4-Lite            ``s_axil_*``                                          112   north  ``cfg_clk``   890 ps in and out
Faults               ``flt_lockstep``, ``flt_check``                       2     north  ``core_clk``  480 ps out
Scan                 ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` 74    north  chain's own   40% of its period
Clocks and resets    ``core_clk``, ``cfg_clk``, ``dsp_clk``, resets        5     north
Pass-through out     ``pt_out_data``, ``pt_out_valid``, ``pt_out_credit``  514   south  ``dsp_clk``   450 ps in and out
==================== ===================================================== ===== ====== ============ ==========================

Each budget is the time the outside may use, counted from the mean arrival of
the clock at our port registers. The scan budget is 4 ns in ``shift`` and
356 ps on a ``core_clk`` chain in ``func`` and ``capture``. Every port is
modelled as driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

Pin order
---------

The pin orders will be written from the floorplan scripts, and this section
will list them then.
