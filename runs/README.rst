====
Runs
====

Each row is one run of the flow that decided something. Slacks are at SS
0.63 V 100 C with 5% OCV, 10% on the SRAM and 30 ps setup uncertainty, at the
implementation period of 941 ps unless the row says otherwise. Placement rows
use ideal clocks and placement parasitics. A record of each run is in the file
named in the first column.

.. table:: Runs

   ============================ ========= ========== ======= ======== ======== ========== ===== ===========
   run                          commit    stage      WNS ps  TNS ps   hold ps  overflow   DRC   area um2
   ============================ ========= ========== ======= ======== ======== ========== ===== ===========
   r01_first_synthesis          85b7eb4   synthesis  +0.8    0        n/a      n/a        n/a   7,997 cells
   r02_first_placement          1c70647   placement  +28.8   0        -39      0 (trial)  n/a   16,226 placed
   ============================ ========= ========== ======= ======== ======== ========== ===== ===========

In r01 the slack is synthesis's own estimate with its wire model. The area
column gives standard-cell area for synthesis and placed area with taps and
macros for layout runs.
