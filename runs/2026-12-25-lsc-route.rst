Top: clock tree to GDS on the partitions' routed views
=====================================================

This was the first run of the top past placement. It reads the routed views
of RCK and DCK (LEF, and Liberty at WC, TC and BC as written at 21:46 and
21:56) and merges their GDS. Placement was made again for these views and
for the slow and fast corners.

Clock tree
----------

The first tree left ``cfg_clk`` 437 ps ahead of ``core_clk``. The tree
builder balances ``core_clk`` against the partitions' own insertion delay
(their views give 192 to 250 ps at SS for RCK), so the top's registers
ended up about 575 ps behind the port, while ``cfg_clk`` only reaches the
top's 145 registers. The paths between the two then missed by far:

.. code-block:: text

   worst path u_readback.core_in_reset -> u_regs.s_axil_rdata[18], slack -151.184 (cfg_clk)
   hold before repair: -410.5 ps on u_faults.clear_seen[1], 963 endpoints, 3658 hold buffers

A chain of buffers at ``cfg_clk``'s root now brings its mean arrival at SS
to within half a buffer of ``core_clk``'s: 14 buffers then, 5 in the routed
run, which left the two 4.6 ps apart by the flow's estimate and 19 ps apart
by sign-off's (574 and 555 ps at SS). Asking the tree builder to delay one
tree for another changed nothing.

Pass-through
------------

Global routing then failed with 8,978 gcell edges short of tracks, most of
them in the channels. The pass-through registers were spread over the whole
top region, the port buffers of ``pt_out`` sat in the strips near the south
pins, and the repairs had strung 4,112 repeaters between the two, down the
west strip and along the channels. We now keep the pass-through registers in
an inclusive region over the corridor, move each port buffer beside its
register, take the repeaters out and keep the 270 um net to the pin as it
is, held to M6 and M7. The registers' tree also came out at 206 to 221 ps,
from 570, and the hold buffers on ``pt_in`` fell from 2,231 to about 1,300.

Routing
-------

Global routing still leaves 900 gcell edges short of tracks in the top
region, where the corridor's edges meet the rest of the region, at about
63 and 129 um. There the pass-through group, packed full, meets the top's
other logic and the DCK taps that run to DCK's north pins from 34 to 74 and
118 to 158 um. The repair after global routing made it 7,444 through its
incremental reroute, so it is left out for the top. The detailed router
stopped after 11 rounds with 6,066 markers, nearly all within 10 um of the
corridor's edges in the top region and the channel below it, and the flow's
own extraction refused the shorts, so there is no SPEF from the flow and no
routed ECO.

Sign-off
--------

``signoff run signoff/lsc.toml --only slack,electrical,clocks,placement,routing``
on the routed top:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   FAIL  routing      4 of 43 items passed
   PASS  clocks       33 of 33 items passed
         fail shorts: 2501 shorts: _02834_ to net7026 on M2 at 63.585 260.055 um, ...

=========== ============ ============ ============
Corner      Setup (func) Setup (shift) Hold
=========== ============ ============ ============
SS          +1.1 ps      +4883 ps     +21.6 ps
TT          +142.8 ps    +5104 ps     +11.2 ps
FF          +216.4 ps    +5216 ps     +2.3 ps
=========== ============ ============ ============

Capture mode matches func to the picosecond. The worst setup paths are
``scan_in[22]`` to ``u_rck3/scan_in[4]`` (the port budget through the strip)
and ``u_rck0/stat_data[17]`` to ``u_readback.rck_crc_b[17]``. Clock skew is
39 ps over the top's registers, clock pin slew 48.3 ps at TT, port skew
13.3 ps. The router's count was 6,066 markers, sign-off's 6,921, with 2,501
shorts. Every failing routing item is on the pending list.

============================== =============== ========== ==================
Run                            Setup WNS/TNS   Hold       Global route
============================== =============== ========== ==================
first tree                     -151 / -2166 ps +3.4 ps    not run
cfg_clk balanced               -14 / -21 ps    +10.2 ps   8,978 edges short
pass-through over the corridor -43 / -99 ps    +10.0 ps   900 edges short
port buffers held at BUFx4f    -65 / -730 ps   +10.0 ps   1,589 edges short
the same settings again        -67 / -781 ps   +10.1 ps   913 edges short
group 12 um wider each side    -87 / -1112 ps  +10.0 ps   4,504 edges short
============================== =============== ========== ==================

Slacks in the table are the flow's after the repair behind the tree, at SS
and FF together, on placement estimates; the routed top's are sign-off's
above. Holding the port buffers at BUFx4f, to leave room in the corridor's
part of the region, made the crowding worse and was dropped, and so was a
pass-through region 12 um wider on each side. Running the same settings
again from global placement gave another tree (10 delay buffers for 5) and
913 edges short for 900, and a third run from the grid gave the second
result exactly. Why the first differs was not found, so the routed top
cannot yet be rebuilt bit for bit. The routed database, DEF, GDS and picture
are from the run that reached sign-off; the stage databases up to global
route in the build folder are from the last run.

Not checked, or failing outside sign-off's items:

* 213 nets of the top's own have wire over the partitions on M6 and M7
  inside the corridor, nearly all within 6 um of DCK's north edge, where
  the channel above DCK overflows. They were counted on the DEF by hand.
* No routed ECO and no flow SPEF, since the flow's extraction refuses the
  shorts (1,853 faults).
* Antennas were not repaired: the router rests once the route is far from
  closing, and the kit has no antenna rules in any case.
* The SLVT share, the DCK taps' route through the channel and the
  partitions' scan outputs were not looked at beyond sign-off's checks.
