Run r50: first layout of the mended RTL
=======================================

``make gds`` in the working build on the RTL of commit e41cfb8 (the two
mends of release 1.6), with the flow settings of release 1.5. Synthesis gave
91,920 cells, placement 59% and the clock tree met timing, and the route
stage stopped at its first global route:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   M4              1154840        415188           35.95%             1 /  0 /  1
   FAIL: global routing overflows by 1 tracks

The congestion report put the edge at (120.84, 117.42) um, horizontal, with
capacity 21 and usage 21 after the 5% reserve: over the crossbar at the core
centre, the edge that had been over at a 10% reserve in an earlier release.
M4 holds no cell pins, so the reserve was dropped there (commit ae6fea5).

Before this layout, the two new testbench cases ran in the project's
simulator on the release 1.5 RTL (commit 584feae, copied outside the
checkout) and on the mended RTL:

.. code-block:: text

   release 1.5, +test=ctu      BENCH FAIL writeback beat mismatch
                                 got      00000000000000000000000000000002
                                 expected 00005e40113005e000ff0052c012e062
   release 1.5, +test=wbstall  BENCH FAIL writeback beats at the port: STATUS reads 00000001 (pslverr 0, dropped 0), idle not 0
                               BENCH FAIL writeback beats at the port: PIC_SIZE write was not refused with PSLVERR
   mended,      +test=ctu      BENCH PASS
   mended,      +test=wbstall  BENCH PASS

The got beat of the CTU-start run is the late CU's zero record (list 0,
``six_param`` 0, ``ref_idx`` 0, CPMVs 0) read back in place of the newer
CTU's six-parameter record with ``ref_idx`` 1. All twelve bench runs passed
on the mended RTL in the project's simulator.
