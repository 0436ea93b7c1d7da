Slice rebuild on the reset fix: SRAM pin access
===============================================

The slice RTL changed under the flow (commit 6bfb316, the slice's units
reset at the first low sample of ``rst_n`` and ``qo_err`` is cleared), so
the layout was built again from synthesis, with the port buffers of 004 and
``BUFx12f_ASAP7_75t_R`` for the SRAM clocks. Synthesis gave 58,337 cells.

The tree came out at 350.8 to 358.3 ps (7.5 ps skew). Global routing left
42 and then 48 gcell edges one track over the adjusted capacity, with
+5.6 ps setup and +8.5 ps hold (SS and FF). Its setup repair added 4,136
buffers (+1.9% of cell area), twice as many as on the old RTL.

Detailed routing did not close. Three calls left 881, 63 and 58 violations,
all on M4 at the pin edges of the banks::

   9 Metal Spacing M4 (156.5650, ...    9 Lef58SpacingEndOfLine M4 (156.5650, ...
   7 Metal Spacing M4 (94.3570, ...     7 Lef58SpacingEndOfLine M4 (94.3570, ...
   2 Metal Spacing M4 (77.4280, ...     2 Metal Spacing M4 (108.5320, ...
   ... pins or wires hemmed in by obstructions or supply wires

These x values are the outer edges of ``g_bank[0]`` to ``g_bank[5]``. The
banks' signal pins are 24 nm wide on M4 at the macro edge, and some of them
(``wdata_in[16]``, ``ren_in`` and others) lie on the same track as one of
the macro's own VDD or VSS stripes, which start 24 nm inside the pin. The
wires into neighbouring pins then run out of room for their line ends. The
layout of 004 on the old RTL reached the same pins with no violation in one
call, so the fault depends on the wires around the banks and comes and goes
with placement.

The ECO stage took the 19 nets under these violations off and routed them
again. Each of its three calls ended with the same 58 violations, though
within each call the count fell to 22, all of them ``Same Net`` markers
between a wire end and its own bank pin on M4. The final step then stopped,
because extraction found three shorts (RCX-0577 on ``_014474_``,
``_020947_`` and ``net13417``).

.. table:: Old and new RTL

   ================================== =============== ===============
   figure                             004 (old RTL)   005 (new RTL)
   ================================== =============== ===============
   overflowing edges after repair     105             48
   setup WNS at global route (ps)     +7.3            +5.6
   router violations, last call       0               58
   routed setup WNS, SS (ps)          +10.7           +11.5
   routed hold, SS and FF (ps)        +7.6            +5.2
   hold buffers (% of cell area)      1.87            not reported
   ================================== =============== ===============

What failed or was left open: the routed layout on the current RTL has 58
router violations and three shorts, so no sign-off run was made on it. Its
``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and abstract LEF
were written from it, but its parasitics were not, so ``final.spef`` and the
three timing views still belong to the layout of 004 on the old RTL. The
top's make include asks for ``rid_slice.slow.lib``, while the views are
named ``rid_slice_SS.lib``, ``rid_slice_TT.lib`` and ``rid_slice_FF.lib``. Access to the bank
pins needs its own fix, for example keeping other wires off the last
tracks before each bank edge, or routing into those pins by a via inside the
pin (``-via_in_pin_bottom_layer M4``). Neither was tried.
