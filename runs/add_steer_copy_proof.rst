Add-steering copy mutant proved equivalent
==========================================

The sign-off mutants run at ``2c9f7b9`` (``--only mutants``, signoff 1.6d) caught 29 of
30 mutants overall and 18 of 20 in control logic. One of the control survivors is in the
fail copy of ``add_steer``:

.. code-block:: text

   survivor 92 (control): rtl/add_steer.v:467: 'copy_start & ~clearing' stuck at 0 as the
   condition of 'if (copy_start & ~clearing) begin', in the logic of u_core.u_add_steer.copy_push_pointer

Only the push pointer sees the stuck condition. At a copy start it keeps its value, and
it still advances if a read comes back in that cycle, while every other copy register is
cleared. ``tests/formal/add_steer_copy/copy_start_mutant.patch`` writes this edit in
source form: the clear of ``copy_push_pointer`` becomes the increment of the other
branch. The command's own equivalence attempt did not finish, so the mutant stays a
survivor.

We expected it to be equivalent because a copy starts only when none is outstanding,
and a copy ends with its 256th write, after all 256 reads have been pushed. The pointer
is then 0 and no read is in flight.

Proof
-----

``make prove-add-steer-copy`` builds a miter of ``add_steer`` and the patched copy
(renamed ``add_steer_mutant``) with every input shared and one reset, and asserts that
all 17 outputs are equal in every cycle. Both sides keep their ``sram_1p_256x16``
wrappers and use the kit's functional model of ``RM_IHPSG13_1P_256x16_c2_bm_bist``
(``FUNCTIONAL`` defined). Its ``celldefine`` markers are dropped, because read_slang
keeps a celldefine cell as a black box and the miter must see the contents. The macro
contents start unconstrained and unrelated on the two sides.

The inputs are free apart from two assumptions:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - ``rst_n`` is low in the first cycle
     - both sides start from reset
   * - no ``copy_start`` from a ``copy_start`` until the cycle of its ``copy_done``
     - ``switch_ctrl`` raises ``copy_start`` for one cycle from IDLE, and returns to IDLE
       only after ``copy_done`` and both flips (interface document, bank swap triggers)

Plain induction on the output assertion fails, so the miter asserts these invariants as
well, and each is proved with it:

.. list-table::
   :header-rows: 1

   * - Invariant
     - Where it holds
   * - every register of the two sides is equal, the push pointers included
     - always
   * - the wrappers' ``read_pending`` and ``read_data`` are equal, and the macro outputs
       are equal when ``read_pending`` is set
     - always
   * - macro entry ``n`` is equal on the two sides
     - when not clearing, or ``n`` is below ``clear_index``
   * - ``copy_active`` is clear
     - while clearing
   * - a copy is outstanding, ``copy_read_index`` equals ``copy_write_index`` plus the
       entries held (``copy_count`` and both read stages), ``copy_credit`` equals the
       entries held and is at most 4, ``copy_pop_pointer`` equals the low bits of
       ``copy_write_index``, and ``copy_push_pointer`` equals ``copy_pop_pointer`` plus
       ``copy_count``
     - while ``copy_active``
   * - both read stages, ``copy_count`` and both buffer pointers are zero
     - while not ``copy_active``

The proof is k-induction of depth 1 with ``smtbmc z3``, the macro arrays mapped to
flip-flops. Run alone it passed in 4 min 58 s: 1 min 27 s to elaborate the miter, 1 s
for the basecase and 3 min 30 s for the induction step. The last run, with the files as
committed and two other solver jobs on the machine, took 5 min 48 s:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Getting there took these runs:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Result
   * - yices, macros as arrays, depth 2
     - induction counterexample after 25 min 51 s: the copy counter sums were 3 bits
       wide, so a state with ``copy_count`` 6 passed them
   * - same with sums one bit wider, depth 1, yices on arrays and on flip-flops
     - induction step still open at the last progress lines (15 and 30 min), stopped
   * - abc pdr on flip-flops, one output per assertion
     - frame 15 after 175 s, one output proved, stopped
   * - abc pdr with the assertions ORed into one output
     - still in the first frames, stopped
   * - z3 on flip-flops, depth 1
     - induction passed in 3 min 22 s; the whole proof passed as above

Self-test
---------

``make prove-add-steer-copy-selftest`` applies ``push_pointer_one.patch``, which clears
the push pointer to 1 at a copy start. That edit is not equivalent: the first entry
written to the standby banks is the stale ``copy_buffer0`` and every later one is
shifted by one place.

* The proof of ``make prove-add-steer-copy`` must fail on it. It ends UNKNOWN after
  1 min 48 s, with the induction step failing on the ``copy_push_pointer`` check
  (``check_2209``, the same check as below).
* A bounded run from reset must find the counterexample. It holds reset, cells,
  register accesses and flips off and leaves out the per-entry macro checks, so its
  solver only has to place a copy start after the clear sweep. With Yices it failed at
  step 258 after 18 min 27 s (19 min 34 s in an earlier run beside other jobs). In the
  trace the sweep writes entry 255 at step 256,
  ``copy_start`` rises at step 257 and at step 258 the push pointer is 0 on the
  original side and 1 on the other, so the register check of ``copy_push_pointer``
  fails. The outputs are still equal at that step, and the run stops at the first
  failing check.

.. code-block:: text

   ##   0:18:27  BMC failed!
   ##   0:18:27  Assert failed in add_steer_copy_miter: _witness_.check_2209
   DONE (FAIL, rc=2)
   tests/formal/add_steer_copy/push_pointer_one.patch, task bmc: sby status FAIL, expected FAIL

The whole self-test target passed in 20 min 54 s.

The same bounded run with ``abc bmc3`` on flip-flops reached 146 steps in 7 min 34 s
and was stopped. Asserts made by the ``SAME`` macro carry no source line in sby's
summary, so the failing register is read from the trace.

Not covered
-----------

* The sign-off command still counts mutant 92 as a survivor. This proof is the
  project's answer to it, and it covers ``add_steer`` alone.
* The ``copy_start`` assumption is not checked by this proof. ``make
  prove-switch-ctrl-copy`` (commit ``3df4c67``) proves that ``switch_ctrl`` and
  ``add_steer``, connected as in the core, keep it from reset (record "Copy-start rule
  proved in the core").
* The macro model is the kit's functional one. Its timing model (the ``specify`` branch)
  and the BIST port, tied off in the wrapper, are not part of the proof.
