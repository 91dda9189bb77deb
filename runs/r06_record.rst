R6: the record run
==================

Commit fd2a9f9's files, on the layout of R5, with ``signoff run signoff/pfe.toml --record``
(23 December, 00:45 to 01:11).

Every check gave the figures of R5 again. The record check wrote 15 figures into
``runs/signoff.csv`` and then failed for one reason only:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pfe:record: remove the row
   SIGNOFF FAIL pfe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The pending row was removed and the record committed (commit b1b76ff).
