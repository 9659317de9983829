make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit e550c21 with an empty build
folder, from 08:29:39. While RCK and DCK were being laid out, the clone was
moved to ed8bb0a, which changes only the top's shift constraints (read by no
step of synthesis or layout) and the pending list, so every step from the
top's synthesis on read ed8bb0a. An earlier start of the same run had been
stopped during the partitions' sign-off runs and was not used.

================================= ============ ======================================
Step                              Ended        Result
================================= ============ ======================================
RCK, DCK and the top to GDS       08:49        0 router markers; RCK's and DCK's DEFs
                                               byte for byte those of the working
                                               build
RCK and DCK sign-off, side by     09:26        SIGNOFF PASS, 29 and 28 checks
side
top sign-off                      10:40        29 checks pass; record fails
own checks                        10:44        all pass but flat timing; the make
                                               ends failed after 2:14:43
================================= ============ ======================================

The top's run checks that its figures lie within 2% of ``runs/signoff.csv``,
which still held those of the first full pass's top. A second full run of
the sign-off command on the same layouts, with ``--record``, wrote them:
SIGNOFF PASS, 29 checks, from 10:22 to 11:09 (``runs/signoff/lsc_base.txt``;
the make's own run is ``runs/signoff/lsc_make_signoff.txt``).

The project's own checks on these layouts, in the make:

=============================== ========================================================
Check                           Result
=============================== ========================================================
four-state control outputs      pass (in the make)
scan shift simulation           pass (in the make): 48 chains
flat timing                     func: -4.0 ps at SS on one endpoint (RCK1's chain end to
                                ``scan_out[8]``), hold +1.3 ps at FF; capture and shift:
                                the partitions' five reset registers open (fail)
clock arrivals                  pass: skew RCK 35.3, DCK 10.2, top 10.5 ps at SS;
                                partitions -24.0 to -26.6 ps (RCK) and -5.6 ps (DCK) from
                                the top's registers; cfg_clk +6.1 ps from core_clk at SS,
                                -23.7 ps at FF
SLVT share                      pass: RCK 12.8%, DCK 6.5%, top 12.1%, whole design 11.8%
IR across the hierarchy         pass: worst 2.35% at RCK (VDD) against 3%
outline, strips, top nets       pass: 1:1.4000, strips 11.52 um, strip tracks 64.4%
                                (west) and 29.1% (east), 0 top nets over a partition
=============================== ========================================================
