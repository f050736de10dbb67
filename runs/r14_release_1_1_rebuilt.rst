r14: release 1.1 rebuilt as the ECO's start
===========================================

Made with commit ee76945 (release 1.1) by ``make backend`` and ``make views``
in a fresh clone with an empty build folder, at 8 threads. The machine had
been restarted and had lost every build folder, so release 1.1's routed
database was built again before the ECO of release 1.2 could start from it.
The flow took 38 minutes to GDS and the views 10 more. Nothing else ran on
the machine for the first 15 minutes, and the ECO's synthesis and scripts
shared it afterwards.

The rebuild equals r13 byte for byte. The SHA-256 of the files that r13
recorded are the same:

.. code-block:: text

   6d869dc5cf0527949779db19313407687daec6d0e66ef3d3629ed60e0a895591  1_synth.v
   9af5a289c81b9489f457a1b459d763fa0801f5b0e4bc084c109b178b7ed9f60f  6_final.def
   c0caeae022b7b638e741b4b91a1e0b26fb220b846155b2e0f60e4d85439cd365  6_final.v

The hand-off views that ``make views`` wrote (the abstract, the six models
and the chain description) equal the committed ones, compared with ``cmp``.
The flow's own figures are r13's:

.. code-block:: text

   slow  setup   0.512 ns  tns    0.000 ns  hold   0.190 ns
   fast  setup   2.275 ns  tns    0.000 ns  hold   0.050 ns
   electrical  slew 0  capacitance 0
   round 1: router violations 0, antenna violations 0 (after 1 repair rounds)
   checker markers after fill 0

The sign-off command was not run on r14. Its database is r13's, which
passed.

The new chain link model of ``check-pair`` in shift was first timed on r14's
views (the buffered link of the integration notes, Chaining instances).
