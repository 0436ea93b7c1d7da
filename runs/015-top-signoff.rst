Top: first whole sign-off run
=============================

Layout B of run 014 (RTL f1329c1) was taken through ``flow/top/final.tcl``
and the GDS merge of ``flow/top/top.mk`` in a scratch folder, straight from
the routed database: the final netlist, the extraction, a supply pin at
each bump and the GDS with the six slices' own layouts (1,167 cells). The
sign-off configuration was the committed ``signoff/bochnia_rid.toml`` of
that time with ``files.def`` and ``files.gds`` pointed at that folder, run
as ``signoff run ... -j 3 --record --out build/signoff/bochnia_rid``. The
slice's run 012 stood beside it.

The run was stopped after 1 h 41 min, in its DRC check. The deck splits the
top into 408 windows and had finished 56 at about one a minute, so it would
have needed about six more hours. ``report.json`` and ``runs/signoff.csv``
were therefore not written, and the items below come from its log. The
checks it had not reached were run afterwards with ``--only`` into
``build/signoff/bochnia_rid_rest``.

.. table:: Checks of the stopped whole run

   ============= ======== ===================================================================
   check         result   figure or cause
   ============= ======== ===================================================================
   lock, size,   pass
   design
   rtl, bench,   pass     coverage 99.6% of lines, 99.5% of branches
   coverage,
   grid, macros,
   placement,
   parasitics,
   corners
   structure     fail     24 constant outputs: the six low bits of each ``wpN_addr``, which
                          a 64-byte line address holds at 0. Now listed under [[allow]].
   crossings     fail     81 crossings without an entry (two reset synchronizers, the
                          stagger generator's scan_clk synchronizer, scan paths). Now listed.
   equiv         fail     6 of 40,956 registers: the scan-out registers of the top's own
                          chains
   gatesim       fail     final netlist, ``test=modes``: the bench checked the ports while
                          shifting
   electrical    fail     36 pins over the 320 ps slew limit at SS (worst 394 ps), 8 stream
                          inputs without a buffer after the pin
   slack         fail     setup -52.9 ps (func SS), hold -103.8 ps (capture SS), -84.5 ps
                          (capture FF)
   lvs           fail     358 shorts, the router's violations over the inner write ports
   drc           stopped  56 of 408 windows
   mutants       not done still running at the stop (26 of 30 in the function runs of
                          commit ecc1eb0)
   ============= ======== ===================================================================

The run of the remaining checks (routing, power, ir, clocks, sdc,
constrained, exceptions, levels, goals) timed out after 45 min in its
timing sessions. Its power and IR checks had stopped at once with a
configuration error: the top gave the SRAMs' power under ``[power]``,
where they are not macros of the layout. The entries are removed, because
the slices' SRAM power comes with each slice from its own run, and the
checks that were not reached are listed in ``signoff/pending``. Rerun
alone on the same layout (``--only power,ir``, ``build/signoff/bochnia_rid_ir``),
power passed at 834.6 mW, every slice counting with the 111.7 mW of its
own run, and IR failed::

   fail drop/VDD: 7.2784 % (at most 1.6), 50.9 mV at u_slice5 (494.968, 265.14)
   fail drop/VSS: 6.6756 % (at most 1.6), 46.7 mV at u_slice0 (98.2, 127.978)

The project's sum (``make ir-sum``) adds the slices' own 0.26% and 0.36%
for 7.54% on VDD at slice 5, against 2.4%. About 4 W/mm2 reaches the die
from bumps 50 um apart, and the slices join the M8 mesh only through via
stacks on their M5 straps, so the grid at the top needs more straps or
bump feeds into the slices.

With the [[allow]] and [[crossing]] entries added after the run, an
``--only structure,crossings`` run on the same layout passed both
(``build/signoff/lead_top_crossings``).

Slack
-----

::

   fail setup/func/SS: -0.05286 ns (at least 0), u_drain.u_switch.select[2][5]$_DFF_P_/QN to
        u_drain.u_switch.select[2][3]$_DFF_P_/D; 221 of 85187 endpoints miss, by 2.546 ns in all
   fail hold/func/SS: -0.093953 ns (at least 0), q_req_arg[3] to u_qrt.req_fields[11]$_DFF_P_/D;
        752 of 85100 endpoints miss, by 16.07 ns in all
   fail hold/capture/FF: -0.084486 ns (at least 0), u_scan_ports.chain_in[0]$_DFF_P_/QN to
        u_inpipe0.g_stage[0].u_skid.spare_store[439]$_DFF_P_/SI; 3651 of 85184 endpoints miss

The setup miss lies in the switch's grant loop, and the hold misses at the
input ports, as the flow's reports of run 014 showed. Capture and shift
setup pass.

Own checks on the same layout
-----------------------------

.. table:: Project scripts on layout B with the slice of run 012

   ============================== ===========================================================
   check                          result
   ============================== ===========================================================
   shift simulation, 42 chains    pass: every chain of 6,810 (top) and 2,326 to 2,327 (slice)
                                  flops, six phases of the scan_clk edge against clk, one
                                  pulse a group in each of 7,324 windows
   stagger offsets at the flops   pass: group 1 at 2,495 to 2,725 ps and group 2 at 4,948 to
                                  5,190 ps at SS, 2,499 to 2,616 and 4,997 to 5,126 ps at FF
   flat timing                    fail: setup -121.4 ps (func and shift SS, scan-in registers
                                  into slice 5's chain heads), hold -74.8 ps (shift SS),
                                  -73.3 ps (capture FF)
   targets (make check-top)       pass: row utilization 67.5%, channels 10.1 to 10.8 um, six
                                  chains of 6,810 flops, pins and layers
   shares (make shares-top)       pass: SLVT 13.51% of cells, hold buffers 6.70% of cell area
   ============================== ===========================================================

The flat run reads the top's SPEF from the flow's extraction for both
corners, and the slice's from its sign-off run. Its setup miss runs from
the scan-in registers on ``scan_clk`` into the slices' chain heads on
``clk``, a path that the top alone times only against the slice's view,
which carries no scan-input arc to those flops.

What was not done
-----------------

The DRC of the top, its mutant check in the whole run, and the IR run in
random-fill shift were not finished. The second power configuration needs
a shift workload in the slice bench, which it does not have yet.
