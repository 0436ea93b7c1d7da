Slice early sign-off on the placed block
========================================

The early sign-off run reads the slice's three mode SDCs against the placed
DEF with ideal clocks and no parasitics. The run before it had failed
``sdc`` on the port budgets alone, because the configuration gave no
``[[timing.port]]`` entry. The entry now gives input and output budgets of
0 to 40% of the period, a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load, as
the plan's port budgets derive them.

Command::

   signoff run signoff/rid_slice.toml --early build/rid_slice/place.def

.. table:: Result

   ============ ================= ======
   check        items             result
   ============ ================= ======
   lock         2 of 2            PASS
   placement    2 of 2 (taps)     PASS
   exceptions   3 of 3            PASS
   constrained  26 of 26          PASS
   sdc          29 of 29          PASS
   ============ ================= ======

The verdict is SIGNOFF PARTIAL, which is the best an early run gives. It
took about four minutes, most of it in the nine mode and corner sessions of
``sdc``. Slack, clocks, electrical rules and everything after placement are
not judged by this run.
