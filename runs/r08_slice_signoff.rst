===============================
R08 Whole Sign-off of the Slice
===============================

.. r08_slice_signoff.rst -- first whole sign-off run of the slice

1 Run
=====

The slice was rebuilt to GDS with ``make slice-final`` after the prefetch's
indexed writes were replaced by muxes and the spare area was moved clear of
the row end caps, and ``signoff run signoff/slice.toml -j 8 --record`` was
run on it. An earlier whole run had failed to build the bench, because the
slice configuration lacked the model of the context store that the top's
bench holds, and its rtl check had stopped on a false loop through the
prefetch's array of wanted words.

2 Result
========

Every check passed but the static drop. Setup at SS has +29.8 ps and hold
at FF +1.5 ps of slack. Some lines of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.59957 % (at most 0.5), 4.2 mV at u_inbuf.u_ring_odd.u_macro

The drop is worst at the odd history macro in the middle of the east side,
where the grid has the fewest straps between macros. The project's own
estimate had read 0.46%, with the SRAM power of the requirements and a 10%
activity, against the workload's activity and the sign-off command's feed
at the slice's M6 pins. The fix is more M5 and M6 straps over the history
and verifier macros. The figures were recorded in ``runs/signoff.csv``.
