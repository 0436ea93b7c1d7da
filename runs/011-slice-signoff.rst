Slice whole sign-off run
========================

The routed slice of run 006 (commit 875e076 for the flow, RTL of 6bfb316)
went through the whole sign-off command once::

   signoff run signoff/rid_slice.toml -j 8 --out build/signoff/rid_slice

It ended in SIGNOFF FAIL with 27 checks passed, two failed (``drc`` and
``record``) and five not applicable (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults``). The run took about 35 minutes.

.. table:: Figures of the run

   ============================== ==================
   figure                         value
   ============================== ==================
   setup slack, worst mode        +21.4 ps
   hold slack, worst mode         +7.3 ps
   power on the dense workload    111.71 mW
   static drop, VDD and VSS       0.26% and 0.36%
   synthesized cells              58,329
   cell area                      10,925 um2
   die area                       23,780 um2
   signal wire length             537,850 um
   ============================== ==================

The drop stays inside the slice's share of 0.8%. Gate-level simulation
passed every bench run on the synthesized and the final netlist, from three
random starts and from all ones, and equivalence, the RTL match, LVS,
crossings, structure, electrical rules, clocks and the constraint checks
all passed.

Failures
--------

``drc`` failed one rule that stock blocks do not break::

   fail rule/M4.S.2: 26 of 'Min. horizontal spacing between M4 : 40nm' at (108.48, 34.91) in rid_slice,
     (108.46, 34.91) in rid_slice, (108.48, 34.48) in rid_slice and 23 more; stock blocks have none

Every marker lies on the pin edge of one bank, between y = 30.6 and 38.4
um, in pairs 24 nm apart along M4. Since run 006 the router reaches the
bank pins along M4 from the channel, and a wire that ends at its pin stops
24 nm from the next shape on the same track. The router's own rule check,
which reads the technology LEF, finds nothing there. The fix has not been
made: the next layout should keep the M4 tracks in front of pins that a
wire does not serve clear, and the deck's result decides it. The row stands
in ``signoff/pending``.

``record`` found no ``runs/signoff.csv``. The main figures were then written
by a shorter run with ``--record`` (``build/signoff/slice_record``), and the
file is committed.

Rebuild in a clean clone
------------------------

The same commit built from an empty ``build/`` in a clean clone, as CI
builds it, did not give the same layout. Synthesis matched byte for byte
and every stage's input stamp matched, but placement differed (67,907
components against 68,398), and the routed slice read +12.2 ps setup and
+5.6 ps hold in the flow's reports, with no router violation. The cause is
not found yet. Until it is, the figures of this run belong to the layout in
the working build and not to every rebuild.
