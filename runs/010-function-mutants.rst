Function checks and mutants at both levels
==========================================

The sign-off command's function checks were run on both levels with
``--only lock,design,bench,coverage,mutants`` (the CI form leaves out
coverage). The first slice run passed its bars with five survivors, and the
first top run failed the all-modules bar.

Slice
-----

The first run (``build/signoff/slice_function``, commit 6bfb316) caught 28
of 30 mutants over all modules and 17 of 20 in control logic::

   survivor 7 (all): rtl/mem/rid_bank.sv:15: scan_en stuck at 1 in 'test_mode & scan_en'
   survivor 8 (all): rtl/mem/rid_dir_ram.sv:16: address[6] stuck at 0 at pin addr_in
   survivor 93 (control): rtl/mem/rid_bank.sv:15: shift_idle stuck at 0
   survivor 95 (control): rtl/slice/rid_rowrd.sv:69: bit 30 of 'offset + 38'(LANES)' stuck at 0
   survivor 103 (control): rtl/slice/rid_rdir.sv:123: the value after 'if (reset)' inverted

The bench never ran with ``test_mode`` high, and no directory job used more
than 64 superblocks of the second buffer. A ``modes`` run now carries
traffic, directory jobs and queries across a change to capture mode, and
the query run adds directories of 1,500, 513 and 1,030 pages so that both
buffers hold jobs of more than 512 pages. The reset run resets in and
around directory swaps. Survivors 7 and 8 are caught.

Three stay. Survivor 93 changes only the SRAM enables in shift mode, where
the RTL has no chains and nothing reaches a port. Survivor 95 needs a job
of more than about a billion IDs. Survivor 103 changes ``dir_swap`` only in
the cycle after reset, when the decoder's input register is empty and
``str_ready`` is low, so it changes no output.

Top
---

The top's run (``build/signoff/ci_top_function``, commit 19df4c7) caught 24
of 30 over all modules, where 26 are needed, and 19 of 20 in control logic.
Capture-mode traffic on all six streams caught a group mux that dropped
``scan_clk`` (survivor 19 of the run before). Four survivors are in the
stagger generator, its clock inverter, gate and synchronizer::

   survivor 13 (all): rtl/top/rid_stagger.sv:37: u_stagger.scan_clk_prev stuck at 0
   survivor 20 (all): rtl/cells/rid_clk_gate.sv:8: clk_n inverted at pin CLK of u_stagger.u_gate_g1.u_icg
   survivor 21 (all): rtl/cells/rid_sync2.sv:9: u_stagger.u_scan_sync.meta inverted
   survivor 23 (all): rtl/cells/rid_clk_inv.sv:6: u_stagger.u_clk_inv.clk stuck at 1

They change only the shift pulses. The RTL has no chains, so no port shows
a pulse, and the sign-off bench may not look inside. The stagger bench in
``tests/shift`` probes the group clocks and fails on each of the four (seven
pulses, none, group 1 at 2.856 ns, and a pulse 9.6 ns after ``scan_clk``).
The other three survivors (10, 16 and 93) change only what the interface
leaves free: the ready falling a cycle early at the same rate, the port a
line takes while another is stalled, and the choice of an empty last
chunk.

.. table:: Mutants caught

   ======= ===================== ============== ==============
   level   run                   all modules    control logic
   ======= ===================== ============== ==============
   slice   slice_function        28 of 30       17 of 20
   slice   ci_slice_function     30 of 30       17 of 20
   top     top_function          23 of 30       19 of 20
   top     ci_top_function       24 of 30       19 of 20
   ======= ===================== ============== ==============

The top's figure stands in ``signoff/pending``. Coverage was 99.68% of
lines and 99.56% of branches at the slice and 99.27% and 99.20% at the top.
Gate-level simulation was not run at either level.
