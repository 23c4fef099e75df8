RTL freeze
==========

The RTL is frozen at commit ``b5bcb9c`` (20 December). Its logic equals that of ``22b7d36``,
which the placement and routing trials of ``r11`` and ``r13`` synthesized; ``b5bcb9c`` only moves
``mdet_valid_copy`` into a file of its own. At the freeze the function checks passed on the
merged RTL: 12 bench runs bit-exact against the model, coverage 98.8% of lines and 95.6% of
branches (``r12``), mutants 27 of 30 and 19 of 20, and coverage runs in CI with the mutants.

From here an RTL change needs a reason from a report, a review or a failing test, and it is
listed below with that reason and the runs that checked it. A change to the architecture also
gets a design review row in ``doc/design_review.rst``.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Checked by
   * - none yet
     -
     -
     -

Changes that the reports already call for, not made at the freeze:

- One datapath clock gate for each unit in place of one gate for 13,533 registers. After the
  clock tree the gate saw the clock 576 ps before the registers that compute its enable
  (``r13``).
- A copy of the synchronized core reset for each unit. One register drives about 190 loads
  across the die and starts several of the worst placed paths (``r11``). The copies add a cycle
  to the reset timing of the interface note, since a synchronizer's first stage must not feed
  several flops, so the interface note changes with them.
