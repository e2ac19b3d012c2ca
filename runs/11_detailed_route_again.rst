Run 11: detailed routing started again
======================================

The router of run 10 was stopped with the session that started it, in its second iteration.
Run 11 started the same chain again on the global-route database of run 9 (detailed route,
filler cells, density fill, final report and GDS), calling the flow's stages directly with 7
threads, so that the stage keys of the Makefile were not touched.

The first iteration ended with the same markers as in run 10, so the router repeats its result
on the same input:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 34999.
   Total wire length = 552988 um.

It took longer than in run 10 (about 45 minutes) because the machine was also running the
testbench, the mutation check and a CI check from a fresh clone. When this record was written the
second iteration had reached 20% after 14 minutes. There is still no routed database, final
report or GDS.

Markers of 35,000 after the first iteration of a flat block of this size are usual for the
flow's router, but whether they fall to zero was not seen. The next run should judge the
markers of the second and third iterations before letting the router go on; the horizontal
demand over the east bank column (run 9) is where they are expected to concentrate.
