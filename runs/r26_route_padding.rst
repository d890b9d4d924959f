Run r26: first routed attempt, hold padding and a global routing overflow
=========================================================================

With the SRAM tap and margins of 5 ps (SRAM inputs 28 ps) at both repairs,
but the chains still stitched by place, the clock-tree repair found 4,387
endpoints below the margin and inserted 8,226 hold buffers, against 13,808 in
release 1.2. The repair on global routes then found 23 endpoints below the
margin and still inserted 1,457 hold buffers and resized 1,055 cells::

   [INFO RSZ-0046] Found 23 endpoints with hold violations.
       final |    1055 |    1457 |            0 |    +0.6% |   5.571 |   0.000 | u_apb.br_wdata\[11\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1457 hold buffers.

The hold repair also pads endpoints that meet the margin narrowly, and its end
point was 5.6 ps above the margin. Both repairs now pad only the endpoints
below their margin. After that repair the fresh global route overflowed by one
track in the 12 um channel west of ``u_cpmv_bank1_l1`` (83.2, 30.8 um), so
the stage stopped before detailed routing. The SRAM clock pins landed 31 ps
before to 7 ps after the flop mean at the clock-tree stage (late arrival,
placement parasitics), against 70 to 99 ps after it in release 1.2.

The count of this run's hold buffers on the release 1.2 database by the first
pin they drive (SI 11,519 of 16,409) pointed at the scan links before run r24
had classed them, and the chains were then stitched by gate group.
