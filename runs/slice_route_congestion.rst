Slice congestion at the ingress pins
====================================

Global routing of the first slice with a tree did not converge. With the
platform's 25% of M2 to M5 held back it was still removing overflow after
18 minutes, and a run of three passes with congestion allowed showed where::

   violation type: Horizontal congestion
     srcs: net:ing_msg[178] net:ing_msg[173] net:ing_msg[172] ... net:net5854
     comment: capacity:19 usage:21 overflow:2
     bbox = (11.4000, 0.5700) - (11.9700, 1.1400) on Layer -

All 2,337 congested gcells lay below y = 20 um, in the band that holds the
512 ingress flops, their port buffers and the pins of eight producers. The
band was 80% full, 3,175 of its cells being hold buffers (see Slice clock
tree). With the kit's delay cells allowed for hold repair the same three
passes left 66 congested gcells at 20% held back, and 22 at 15%.

With 15% and 10% held back, the full run still did not reach zero. After 30
passes at 10%, 60 gcells (80 tracks of overflow) remained, all in the
south-east corner (x 64 to 78 um, y 0 to 8 um)::

   srcs: net:_02841_ net:_03597_ net:ing_msg[409] net:ing_msg[407] ... net:ing_valid[6]

The producer slots of the south edge run from 1 um inside the west end of
the die to 1 um inside the east end, so producer 7's 66 pins end in the
corner, where the core margin and the end caps leave the least room to turn
the wires north. The fix belongs to the pin stage: end the last slot a few
micrometres short of the corner, or spread the ingress flops' band over more
rows, and place again. That was not done in this run.

=============================================  =================  ==========
run (after the tree)                           held back          overflow
=============================================  =================  ==========
BUFx2 hold repair, 3 passes                    25%                2,337 gcells
delay-cell hold repair, 3 passes               20%                66 gcells
delay-cell hold repair, 3 passes               15%                22 gcells
delay-cell hold repair, 40 passes, no SE tree  15%                0
delay-cell hold repair, full stage, 30 passes  10%                60 gcells, 130 tracks
=============================================  =================  ==========

The run with 40 passes and no overflow was made without the scan enable tree
that the stage now builds ahead of the route, which puts 66 buffers near the
middle of the south edge.

The full stage at 10% then ended the first route with overflow on every
layer, and the incremental route after repair stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              363019        121520           33.47%             3 /  0 / 21
   M3              472814        219591           46.44%             0 /  2 / 28
   M4              359872         83100           23.09%             2 /  1 / 31
   M5              327380         70548           21.55%             0 /  3 / 50
   Total          1523085        494759           32.48%             5 /  6 / 130
   worst slack max -193.53
   worst slack min -32.39
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Average use is a third of the tracks, so the overflow is local, and the pin
stage is where it must be fixed. Setup on the global routes read 193.5 ps
short against 14.0 ps after the tree; that path was not read before the
session ended, and no detailed route was started.
