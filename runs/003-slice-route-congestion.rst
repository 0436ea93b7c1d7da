Slice detailed routing: pin-dense gates and the bank pairs
==========================================================

With the balanced tree in place (002), detailed routing stopped after its
first call with 522 violations, most of them end-of-line keep-outs on M2::

   Violations left: 198 Lef58EolKeepOut on M2, 99 Lef58SpacingEndOfLine on M2,
     43 Lef58EolKeepOut on M4, 30 Short on M2, 29 Short on M4, ...
   22 at ( 90.75 66.49 ) - ( 91.97 67.66 ): more nets than tracks
   17 at ( 44.71 60.55 ) - ( 45.70 61.72 ): more nets than tracks
   Cells under those on the low layers: 30 AO222x2_ASAP7_75t_R, 23 AO332x1_ASAP7_75t_R,
     15 AO221x1_ASAP7_75t_R, 12 AO32x1_ASAP7_75t_R, 11 OR5x1_ASAP7_75t_L, ...

A density map of the routed block in 5 um bins showed the hot spots at 85
to 89% cell area against a mean of 59%. The one at (45, 60) to (62, 66) held
436 cells, nearly all ``AO332x1``, ``AO222x2``, ``AO221x1``, ``OR5x1`` and
``AO32x1`` of the select network. These gates have six to nine pins each,
which the router must reach on M1 and M2.

Changes
-------

* Pin-dense gates (``AO32``, ``AO221``, ``AO222``, ``AO322``, ``AO331``,
  ``AO332``, ``AO333``, ``OA221``, ``OA222``, ``OA331``, ``OA332``,
  ``OA333``, ``OR5``, ``AND5``) keep one free site on each side, from global
  placement through every legalization (``flow/slice/padding.tcl``). A free
  site on the right only left 595 violations.
* The global-route step starts its incremental session before the repair,
  so that the repaired nets are routed again.
* Detailed routing is called again while violations are left, because a
  further call goes on from the wires of the last. In a trial on the same
  global routes, a second call took 526 violations down to 12.
* Each pair of banks stands 0.3 um apart. Placed back to back on the site
  grid, the two macros of a pair were 10 nm apart, and the router reported a
  spacing violation between their M1 to M3 obstructions along the whole
  33.6 um edge of each pair (9 of the last 14 violations).

Results
-------

.. table:: Routing, before and after

   ===================================== ========== ============ ==========
   figure                                002        padding      pair gap
   ===================================== ========== ============ ==========
   overflowing edges, first route        58         35           85
   overflowing edges, after repair       104        20           123
   router violations, first call         522        655          0
   router violations, last call          522 (1)    14 (4)       0 (1)
   setup WNS at global route (ps)        +2.0       +13.5        +9.5
   hold at global route, SS and FF (ps)  +7.9       +8.3         +6.8
   ===================================== ========== ============ ==========

The last routing call count is in brackets. Every overflowing edge is over
by one track against the capacity with 25% (M2, M3) or 10% (M4, M5) kept
back, and none is short of real tracks. The overflow moves between runs with
small changes of placement, and it sits in a column at x = 68 to 84 um,
y = 80 to 110 um, where horizontal wires cross the middle of the slice.

What failed or was left open: the global route still ends with overflow
against the adjusted capacity. A run with 100 congestion rounds on the same
placement left 44 edges. The padded run kept two shorts on M4 at the west
pins of ``g_bank[0]`` (``wdata_in[16]`` and ``ren_in``), whose pins lie 24 nm
from the macro's own VDD and VSS stripes on the same track, and extraction
refused that layout (RCX-0577). The pair-gap run routed clean, so these were
not seen again, but they can come back with another placement. The ECO stage
routes the nets under any violation left from scratch.
