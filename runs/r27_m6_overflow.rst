Run r27: stitched by gate group, one track over the M6 reserve
===============================================================

With the chains stitched by gate group (293 links between groups, from
9,175), margins of 5 and 3 ps (SRAM inputs 31 and 26 ps) and the repairs
padding only what misses, the clock-tree repair inserted 2,674 hold buffers
for 988 endpoints. The fresh global route after the route-stage repair again
ended with one track over, this time on M6 at the west pin edge of
``u_cpmv_bank1_l1``::

   M6              902183        278409           30.86%             1 /  0 /  1
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Horizontal congestion
       srcs: net:_021180_ net:_021293_ net:_021298_
       comment: capacity:2 usage:3 congestion:1

The three nets join SRAM read data pins to their capture registers. The
overflow is against the 5% that M6 kept in reserve, with the tracks themselves
free. No pin lies on M6 (north pins on M5, west and SRAM pins on M4), so M6
needs no reserve for pin access and now keeps none. Release 1.2's first route
had its tightest area in the same channel.
