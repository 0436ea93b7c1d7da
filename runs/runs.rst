Runs
====

Each row is a run that decided something, with its record beside this
file. Slacks are those of func mode at SS, from the flow's reports on
extracted wires after detailed routing and on estimates before it, or from
sign-off where the stage says so. Hold is the worst of SS and FF. Figures on
paths through the SRAMs rest on their typical-only views and are estimates.
Overflow counts the gcell edges over the adjusted capacity after the last
global route, and DRC the router's violations after its last call. Cell
area leaves out fillers and SRAMs.

.. table:: Runs

   ================================ ========== ========================================== ===== ========================== ====== ====== ============= ======== ===== ========
   run                              date       commit                                     level stage reached              WNS ps TNS ps worst hold ps overflow DRC   cell um2
   ================================ ========== ========================================== ===== ========================== ====== ====== ============= ======== ===== ========
   001-slice-early-constraints      2026-12-25 0fa03f6                                    slice placement (early sign-off) n/a    n/a    n/a           n/a      n/a   10,841
   002-slice-clock-tree             2026-12-25 0fa03f6 + flow edits                       slice detailed route             +2.0   0.0    +7.9          104      522   11,228
   003-slice-route-congestion       2026-12-25 0fa03f6 + flow edits                       slice ECO                        +19.9  0.0    +8.7          123      0     11,061
   004-slice-timing-signoff         2026-12-25 0fa03f6 + flow edits                       slice sign-off subset            +25.3  0.0    +8.6          123      0     10,980
   004-slice-timing-signoff (ports) 2026-12-25 0fa03f6 + flow edits                       slice views                      +10.7  0.0    +7.6          105      0     11,205
   005-slice-new-rtl-route          2026-12-25 6e8f6b3 + flow edits                       slice ECO                        +11.5  0.0    +5.2          48       58    n/a
   006-slice-bank-pin-access        2026-12-25 d832ee9 + flow edits                       slice sign-off subset            +21.4  0.0    +7.3          77       0     10,925
   007-top-boundary-fences          2026-12-25 19df4c7 + flow edits                       top   placement                  -15.3  -161.9 +6.3          n/a      n/a   28,614
   008-top-clock-tree               2026-12-25 19df4c7 + flow edits                       top   clock tree                 -1.5   -9.4   -124.5        n/a      n/a   29,512
   009-top-global-route             2026-12-25 19df4c7 + flow edits                       top   global route               -275.5 -695k  -181.3        274,847  n/a   32,407
   010-function-mutants             2026-12-25 19df4c7                                    both  function checks            n/a    n/a    n/a           n/a      n/a   n/a
   011-slice-signoff                2026-12-25 875e076                                    slice whole sign-off             +21.4  0.0    +7.3          77       26    10,925
   012-slice-pin-edge-drc           2026-12-26 working tree on 91d75e6 + slice flow edits slice whole sign-off             +21.4  0.0    +7.3          77       0     10,925
   013-top-port-groups              2026-12-26 60e8e03 + flow edits                       top   clock tree                 -2.8   -47.5  -106.5        n/a      n/a   n/a
   014-top-detailed-route           2026-12-26 f1329c1 + flow edits                       top   detailed route             -63.2  -4,295 -92.6         3,927    3,749 31,984
   015-top-signoff                  2026-12-26 f1329c1 + flow edits                       top   sign-off, stopped in DRC   -52.9  -2,546 -103.8        3,927    3,749 31,984
   016-top-grid-and-hold            2026-12-26 bb93edc                                    top   detailed route             -113.2 -193k  -136.9        740      0     30,847
   017-top-port-clocks-and-eco      2026-12-26 cde58b3                                    top   routed ECO, sign-off       -69.8  -106k  -50.4         583      0     30,914
   018-top-slice-grid-and-capture   2026-12-26 7f2d8f0                                    top   capture ECO, sign-off IR   -99.6  -138k  -5.1          860      0     31,287
   019-top-repeatable-route-and-m5  2026-12-27 98e3916                                    top   capture ECO, sign-off      -101.5 -125k  -5.7          1,800    0     31,149
   020-top-grid-vias-and-density    2026-12-27 c864407                                    top   capture ECO, sign-off      -62.5  -48.8k -11.0         2,925    0     31,385
   021-top-v7-pads-and-audit-pace   2026-12-27 36faca4                                    top   final stage, sign-off      -62.5  -48.8k -11.0         2,925    0     31,385
   022-top-async-reset-layout-g12   2026-12-28 4b917b9                                    top   final stage, sign-off      -118.9 -139k  -4.5          954      0     30,841
   023-top-ready-paths-layout-g14   2026-12-28 fb63eab                                    top   final stage, sign-off      -64.6  -89.0k -5.2          933      0     30,621
   024-top-rebuild-and-port-windows 2026-12-29 6c25095 (G14 rebuilt); trials not kept     top   rebuild, sign-off, trials  -64.6  -89.0k -5.2          933      0     30,621
   ================================ ========== ========================================== ===== ========================== ====== ====== ============= ======== ===== ========
