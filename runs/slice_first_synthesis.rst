Slice outline from the first synthesis
======================================

The first complete slice RTL gave 25,628 standard cells and four
``fakeram_256x64`` in 3,499.6 um2, with 5,037 flops and 97 clock gates. The
top's first synthesis, with the slice as a black box, gave 18,541 cells in
2,587.2 um2, with 4,368 flops. Both are delay-mapped over LVT, RVT and SLVT
with no adder cells, at the 925.9 ps period::

   20263 3.05E+03 cells            (slice, current RTL)
    5039 1.47E+03   DFFHQNx1_ASAP7_75t_L
      97   25.457   ICGx1_ASAP7_75t_R

We sized the slice core for 53% utilization on the routed slice. The routed
area is the synthesized area with every flop swapped for its scan twin, plus
taps, the SRAM inputs' hold buffers, the clock tree, timing repair and a
reserve for the ECO rounds, plus the SRAMs.

=====================  =====================================================  ==========
item                   basis                                                  area (um2)
=====================  =====================================================  ==========
synthesized cells      first synthesis                                        3,499.6
scan                   5,037 flops, SDFHx1 0.0729 um2 larger than DFFHQNx1    367.2
taps and end caps      2,187 TAPCELL at 0.0292 um2                            63.8
SRAM hold buffers      4 SRAMs, 74 inputs each, five BUFx2 an input           107.9
clock tree             2% of the scan netlist (3,866.8 um2)                   77.3
timing repair          16% of the scan netlist, the middle of 8 to 24%        618.7
ECO reserve            4% of the scan netlist                                 154.7
SRAMs                  4 x 16.72 x 42.0 um                                    2,809.0
routed total                                                                  7,698.2
core at 53%                                                                   14,525
=====================  =====================================================  ==========

The SRAM stack (two macros, 84 um) fixes the north half, and the top's 1.30:1
ratio fixes the shape. With a 1.08 um core margin the slice outline is
w + 2.16 by h + 2.16 um, and the top is 12 + 4 (w + 2.16) + 3 x 10 + 8 um wide
and 2 + 35 + (h + 2.16) + 45 + 2 um high. A core of 76 x 193 um (14,668 um2)
gives a top of 362.6 x 279.2 um, which is 1.30:1. As built, on the site and
row grid:

=============  =============================  ==============================
item           slice                          top
=============  =============================  ==============================
core           75.978 x 193.050 um            358.560 x 275.130 um
die            78.138 x 195.210 um            362.340 x 278.910 um
margin         1.080 um (4 rows)              1.890 um (7 rows)
macros         SRAM columns flush west (MY)   slices at a 88.128 um pitch
               and east (R0), top at 194.112  (channels of 9.99 um), register
               um, on the M4 pitch            files 4 um above their slice
=============  =============================  ==============================

The slice pitch is a multiple of the M5 pitch, so that every copy's pins sit
on the same tracks. The placed slice reads 43.9% with the current RTL, whose
synthesis is 13% smaller than the first. The same sum on the current RTL gives
13,490 um2 of core, so the outline holds about 4 points of margin until the
first routed slice is measured. Not checked yet: the routed utilization, hold
buffers at the SRAM pins after the clock tree, and the tree itself.
