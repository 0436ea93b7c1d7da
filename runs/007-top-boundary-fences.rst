Top placement: fences for the boundary registers
================================================

The placed top missed setup by 195.6 ps in func mode at SS (TNS -2,141 ps,
ideal clocks, commit 3f61123 with the slice's SS view). The worst paths all
lay in the drain of slice 3, a back-row slice::

   u_drain.g_slice[3].u_asm.g_hop.u_hop.spare_valid -> ...u_hop.main_store[117]   -195.6
   u_drain.g_slice[3].u_asm.u_rx.spare_valid -> ...u_rx.main_store[163]            -95.8
   u_drain.u_switch.select[2][3] -> u_drain.g_slice[3].u_asm.entry0[448]            -94.7

The select of each 451-bit skid drives about 900 loads (the data mux of every
bit and the enables of the main register). The placer had spread the receive
and hop skids of slice 3, and its line assembler, over the row channel and up
both column channels, over 200 um in y, so the select tree and the wires from
mux to register spanned the same distance (an OA22 with 36 fF took 193 ps).
The input pipes of the back row had drifted the same way. The pin skid of
stream 3 lay between y = 91 and 290 um instead of at its pins.

Changes
-------

``flow/top/regions.tcl`` puts each group of boundary registers in a fence
before global placement. A fence holds the registers, found by name, and the
gates that feed only them (two levels, which takes in the data muxes that
synthesis leaves unnamed). Its depth is set for 70% of its rows.

.. table:: Fences

   ==================== ================================================== ==========================================
   fence                registers                                          place
   ==================== ================================================== ==========================================
   ``receive``\ N       ``u_drain.g_slice[N].u_asm.u_rx``                  beside the slice's ``dr_*`` pins
   ``stream``\ N        last stage of ``u_inpipe``\ N                      beside the slice's ``str_*`` pins
   ``query``\ N         ``u_qrt.g_port[N].u_port`` without its route stage beside the slice's ``qi_*`` and ``qo_*`` pins
   ``hop``\ N           ``u_drain.g_slice[N].u_asm.g_hop.u_hop``           strip, under the front slice's receive fence
   ``route``\ N         stage 1 of ``u_inpipe``\ N (back row)              strip, under the front slice's stream fence
   ``pins``\ N          stage 0 of ``u_inpipe``\ N                         at the ``str``\ N pins
   ``write``\ P         ``u_drain.u_switch.g_port[P].u_port``              at the ``wp``\ P pins
   ``query_pins``       ``u_qrt`` response buffer, output and request      at the ``q_*`` pins
                        registers
   ==================== ================================================== ==========================================

The front row's fences hang from the slice's south edge into the strip, and
the back row's fill the row channel. A fence keeps all other cells out,
repair buffers too, so the fences are removed after the timing-driven
placement and before port buffering and repair. The strip is now sized for
rows at 53% (``TOP_ROW_UTILIZATION``) rather than 65%, because the channels
hold little beyond the back row's fences and repeaters.

Runs
----

The first try fenced only the named registers, in bands of fixed depth. The
fences then took 23,000 of the 39,400 um2 of rows, and the rest of the logic
was placed at 99% of what was left (GPL-1004). The line assembler of slice 3
was pushed up the column channels again, and setup fell to -715.5 ps. With
fences sized by their cells and the strip at 57%, three ends failed, all in
the route stage of stream 5, which was still free and had spread over 190 um
of the column channel. Fencing the route stages left one end at -20.3 ps.

The query router's RTL then changed (commit 19df4c7) and the slice's views
were written anew. On these, the response pop behind ``q_rsp_ready`` failed
by 57.2 ps, because the router had been placed 150 um from the ``q_*`` pins
and the port's input took eight repeaters to reach it. The ``query_pins``
fence mended that, but the line assembler of slice 2 then spilled into the
column channels (-90.0 ps), because the strip under the middle column holds
the write ports, the switch, both assemblers of that column and four fences.
The strip was raised from 60.48 to 65.88 um for the last run.

.. table:: Placed top, func mode at SS, ideal clocks

   ==================== ============= ============= ============= ============= ============= =============
   figure               3f61123       first try     strip 57%     route fences  query fence   strip 53%
   ==================== ============= ============= ============= ============= ============= =============
   setup WNS (ps)       -195.6        -715.5        -39.5         -20.3         -90.0         -15.3
   setup TNS (ps)       -2,141        -568,145      -55.5         -20.3         -226.4        -161.9
   hold, worst (ps)     +4.9          +8.8          +7.8          +8.1          +6.6          +6.3
   strip (um)           50.76         50.76         60.48         60.48         60.48         65.88
   die height (um)      318.6         318.6         328.3         328.3         328.3         333.7
   row utilization (%)  72.6          75.0          63.6          63.7          64.1          59.2
   cells                167,397       176,245       170,051       169,859       171,059       168,125
   cell area (um2)      28,590        29,557        28,719        28,764        28,940        28,614
   ==================== ============= ============= ============= ============= ============= =============

The first four columns are on the RTL and views of 3f61123, the last two on
those of 19df4c7. The capture and shift modes meet setup in every run. The
die stays 593.6 um wide, the channels 10.10 um between the columns and 10.80
um between the rows, and the six chains 6,806 to 6,807 flops long.

The worst ends left in the last run are bits of the query router's response
buffer (``u_qrt.u_rsp_fifo.store[1][22]``, -15.3 ps).

An early sign-off run (``signoff run signoff/bochnia_rid.toml --early``) on
the placement with the query fence passed lock, placement (taps),
exceptions, constrained and sdc in all three modes, which is the best
verdict an early run gives (SIGNOFF PARTIAL). It took 18 minutes.

What failed or was left open: the die grew by 15.1 um in height. The top
still has about 168,000 cells, with 34,000 buffers, over the limit of
120,000 of its own cells in ``signoff/bochnia_rid.limits.toml``. The fences
act in global placement only, and what the clock tree and repair later move
is not held to them. The strip's wiring was not judged until the global
route (see 009).
