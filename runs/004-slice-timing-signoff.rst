Slice timing sign-off on the routed block
=========================================

The first sign-off run on a routed slice read the layout of 003 (pair gap
and ECO), with the checks that judge timing, the layout's rules and the
grid::

   signoff run signoff/rid_slice.toml --only slack,electrical,clocks,sdc,constrained,exceptions,routing,placement,macros,grid \
       -j 4 --out build/signoff/slice_timing

.. table:: Result

   ============ ============= ======
   check        items         result
   ============ ============= ======
   placement    4 of 4        PASS
   grid         7 of 7        PASS
   macros       11 of 11      PASS
   routing      5 of 5        PASS
   electrical   18 of 19      FAIL
   slack        54 of 54      PASS
   ============ ============= ======

.. table:: Sign-off slack, all three modes (ps)

   ====== ============== ===========
   corner setup (func)   hold
   ====== ============== ===========
   SS     +25.3          +23.3
   TT     +137.4         +15.3
   FF     +186.2         +8.6
   ====== ============== ===========

Sign-off read setup 5.4 ps better than the flow's extraction (+19.9 ps) and
hold at FF 0.1 ps worse (+8.7 ps). The worst setup paths run from
``str_valid`` into ``u_pkt_dec.in_data[*]``. The register clock latencies
were 308.2 to 332.9 ps at SS (mean 320.1 ps) and 174.5 to 193.1 ps at FF, so
every register lies within 13 ps of the mean. Hold figures at the SRAM
inputs are estimates, because the SRAMs have typical views only.

Failures and fixes
------------------

``electrical`` failed one item::

   fail port_buffers: 250 ports meet logic with no buffer or pad between:
     dr_ready, qi_arg[0], qi_arg[11], qi_arg[12], qi_arg[13] and 245 more

The placement step now puts a ``BUFx2_ASAP7_75t_R`` on every port that
switches (``buffer_ports``) right after the scan chains are stitched, so
that the scan ports get one too. It inserted 566 input and 488 output
buffers. The layout was rebuilt from placement. It routed with no
violations and needed no ECO (routed slack +10.7 ps setup, +7.6 ps hold).

The clock slew at the bank clock pins was 56.2 to 58.9 ps at TT, against the
limit of 60 ps, while the registers' was at most 34 ps. Each bank's own
clock buffer drives both of its 25 fF clock pins, so ``BUFx8_ASAP7_75t_R``
was replaced by ``BUFx12f_ASAP7_75t_R``.
