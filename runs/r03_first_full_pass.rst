=====================================
r03: first pass from placement to GDS
=====================================

The placed design of r02 went through the clock trees, global and detailed
routing, fill, the GDS merge and the hand-off views. The whole back end takes
about five minutes with 8 threads, most of it in timing repair after the tree.

Stage figures, setup at SS and 941 ps, hold at SS and FF, from
``build/layout/reports/*_summary.txt``:

======== ======= ========= ============== ========== ===== ====== ========= ======
stage    runtime setup ps  hold SS/FF ps  overflow   DRC   cells  area um2  util
======== ======= ========= ============== ========== ===== ====== ========= ======
place    25 s    +57.4     -36.4 / -37.4                   58,808 9,101     58.0%
cts      40 s    +16.6     +11.5 / +10.0                   64,076 9,617     59.8%
groute   22 s    +20.7     +23.4 / +10.0  6                65,347 9,741     60.2%
route    29 s    +30.6     +18.4 / +4.4   4          0     65,347 9,741     60.2%
======== ======= ========= ============== ========== ===== ====== ========= ======

Placement hold is before any repair and with ideal clocks. The route row is
timed on extracted parasitics. WNS and TNS are zero at every stage. SLVT stays
under 1% of the cells.

Clock trees after extraction (``build/layout/reports/finish_clocks.txt``):

=========== ====== ============ ======= ================= ===========
clock       corner mean arrival skew    port registers    clock slew
=========== ====== ============ ======= ================= ===========
clk         SS     211.3 ps     24.6 ps within 16.3 ps    61.6 ps
clk         TT     155.5 ps     18.5 ps within 11.1 ps    45.8 ps
s_axi_aclk  SS     220.4 ps     6.8 ps  within 3.7 ps     21.7 ps
s_axi_aclk  TT     158.0 ps     8.1 ps  within 4.2 ps     15.1 ps
=========== ====== ============ ======= ================= ===========

The SRAM clock pins hang on the register tree and arrive within 20 ps of the
mean. Five delay buffers at the ``s_axi_aclk`` root balance it to ``clk``.

Three faults showed up in partial sign-off runs on this pass and were fixed
before the figures above:

- ``electrical``: "13 ports meet logic with no buffer or pad between: rst_n,
  s_axi_aresetn, ...". The clock tree stage now buffers the ports.
- ``slack``: "removal/shift/SS -90.6 ps, s_axi_aresetn to
  u_core_axi_reset_sync.release_stages[0]/RESETN" and hold/shift/FF -4.3 ps.
  The layout's impl mode had copied the functional mode's hold false path on
  ``s_axi_aresetn``, so repair never saw these paths. The false path is now
  in functional mode only.
- ``slack``: hold +0.4 ps on an SRAM ``wd_in`` pin at FF. Repair now adds
  18 ps of hold uncertainty at the SRAM clock pins, in the flow only, and
  sign-off hold went to +5.6 ps. A flat 20 ps hold margin on every path would
  have added about 6,500 cells.

The overflow of 4 in the route row comes from the global route that the
detailed routing stage runs for its guides. It is four M6 gcell edges, each
one track over the adjusted capacity, which holds 10% of the M6 tracks in
reserve: one at (92.9, 35.3) um, beside the pT SRAM band, and three in a row
at y = 63.8 um in the array (x = 53.0, 58.7 and 63.8 um). Every one of them
still had free tracks, as the router's log says:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   M6              542234        146045           26.93%             1 /  0 /  4
   global route: overflow 4, setup WNS 0.0 ps, limit -28.2 ps

The 6 of the groute row are of the same kind, six gcell edges one track over
the adjusted capacity, all with free tracks.

Routing went on because the gate before detailed routing allows an overflow
of up to 20 over the adjusted capacity and a setup WNS within 3% of the
period, and because demand over the real tracks was zero. Detailed routing
then ended with no marker. These figures were read again from a rebuild of
that commit's flow with the router's hooks of commit d48409d, which gave the
same slack, hold, overflow and cell count as the route row.

Sign-off's ``slack`` and ``electrical`` checks on this layout at 980 ps
passed, with setup +82.5 ps at SS and hold +5.6 ps at FF. The whole sign-off
run on it is r04.
