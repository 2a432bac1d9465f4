Copy-start rule proved in the core
==================================

In the core, ``u_switch_ctrl`` drives ``copy_start`` and ``copy_east_fail`` of
``u_add_steer`` and takes its ``copy_done``. It also drives ``connection_flip``. Both
modules run on ``clk_core`` and are reset by ``rst_core_n``. The equivalence proof of the
add-steering copy mutant (record "Add-steering copy mutant proved equivalent", section
Proof) takes as given that a copy is never started while another is outstanding. We
have now proved that the two modules, connected as in the core, keep that rule from
reset.

Rule
----

The rule is the miter's assumption with the same bookkeeping register. ``copy_busy`` is
cleared while ``rst_n`` is low. At a clock edge it is set if ``copy_start`` is high, and
otherwise cleared if ``copy_done`` is high. In every cycle:

.. code-block:: text

   !(copy_start && copy_busy && !copy_done)

Stated in cycles, if ``copy_start`` is high in cycles s and t, with s < t and ``rst_n``
high from s to t, then ``copy_done`` is high in at least one cycle u with s < u <= t.
A ``copy_done`` in cycle s does not end the copy started in s, and one in cycle t
allows the new start.

``switch_ctrl`` cannot keep this on its own. It leaves COPY on any ``copy_done``, so a
``copy_done`` in the cycle of its own ``copy_start`` would let it return to IDLE and start
again with the first copy still counted as outstanding. The proof therefore covers the
pair, and it relies on ``add_steer`` raising ``copy_done`` only for a copy it holds.

Harness
-------

``tests/formal/switch_ctrl_copy/switch_ctrl_copy.sv`` contains both modules as they are in
``rtl/``, wired as in ``inchworm_core``:

.. list-table::
   :header-rows: 1

   * - Part
     - In the harness
   * - ``switch_ctrl``
     - drives ``copy_start``, ``copy_east_fail`` and ``connection_flip`` of ``add_steer``
       and takes its ``copy_done``, other inputs free (``w_sf``, ``e_sf``,
       ``swap_command``, ``validate_command``, ``we_flip``, ``ew_flip``)
   * - ``add_steer``
     - ingress, ready inputs, configuration bus and ``ingress_side_rst_n`` free
   * - ``sram_1p_256x16`` (four table wrappers)
     - replaced by ``sram_free.v``, whose read data are free in every cycle
   * - ``rst_n`` of both modules and of ``copy_busy``
     - one input, low in the first cycle and free after it

The free inputs admit every value the rest of the core can drive, and more. The
synchronized signal-fail pins, for example, may change in any cycle. The table
contents only reach the copy buffers and the look-up masks. ``copy_done`` and the copy
counters never depend on them, and free read data admit every behaviour of the wrapper
and the kit's macro. Both abstractions over-approximate the core, which is sound for a
safety property. The macro models are not read at all.

The reset is free after the first cycle, so ``rst_core_n`` may be asserted in any cycle
and for any length (``multiclock off``, so a cycle with ``rst_n`` low shows every flop
at its reset value). Apart from ``rst_n`` and a new ``copy_start``, no input of
``add_steer`` ends or aborts a copy. Look-ups and table accesses only delay copy cycles,
``connection_flip`` swaps the active banks, and ``ingress_side_rst_n`` resets the cell
parser alone. All of them are free in the harness.

The only assumption is ``rst_n`` low in the first cycle, as in the miter.

Invariants
----------

Induction on the rule alone fails at once. Its counterexample starts from a state in
which ``add_steer`` still holds a copy that ``switch_ctrl`` has left. These invariants
are asserted with the rule and proved with it (``in_copy`` is ``state == COPY``, and
``copy_held`` is ``in_copy`` without ``copy_start``):

.. list-table::
   :header-rows: 1

   * - Invariant
     - Where it holds
   * - ``switch_ctrl`` state is not 3
     - always
   * - ``copy_busy`` equals ``copy_held``
     - always
   * - ``in_copy``
     - while ``copy_start``
   * - ``copy_active`` is clear
     - while ``clearing``
   * - ``copy_held``
     - while ``copy_active``, a copy folded into the clear sweep (``clearing`` and
       ``clear_copy``) or ``copy_done``
   * - neither ``copy_active`` nor a copy folded into the sweep
     - while ``copy_done``
   * - ``copy_active``, a copy folded into the sweep, or ``copy_done``
     - while ``copy_held``

Proof
-----

``make prove-switch-ctrl-copy`` proves the rule by k-induction of depth 1 with
``smtbmc z3``. The whole target took 1.3 s and 1.5 s in two runs, elaboration included:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   -, task prove: sby status PASS, expected PASS

We checked in separate cover runs (scratch harness, ``smtbmc yices``, not in the
Makefile) that the harness reaches both kinds of copy from reset:

.. list-table::
   :header-rows: 1

   * - Cover
     - Result
   * - a fail copy to its ``copy_done``, with cells, register accesses and resets held
       off after the first cycle
     - reached at step 517 in 6 min 50 s. The sweep ends at step 256, ``copy_start`` is
       high at 257, ``copy_active`` from 258 to 516 and ``copy_done`` at 517, with
       ``switch_ctrl`` in COPY throughout
   * - a copy folded into the clear sweep to its ``copy_done``, then a second
       ``copy_start``
     - reached at step 265 in 20 min 36 s, beside the other cover run. ``copy_start`` is
       high at step 5 during the sweep and ``copy_done`` at 262, ``switch_ctrl`` is
       ARMED at 263 and IDLE at 264, and the second ``copy_start`` comes at 265

Other set-ups tried:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Result
   * - rule alone, k-induction of depth 1, ``smtbmc z3``
     - UNKNOWN in 1 s, induction counterexample on the rule
   * - rule alone, ``abc pdr``
     - frame 134 after 30 min of wall time (441 s on ABC's own timer), stopped
   * - bounded run on the self-test patch with the invariants kept
     - FAIL at step 6 on the ``copy_busy`` invariant, before the rule fails, so the
       self-test's run leaves the invariants out
   * - rule and invariants, ``smtbmc z3``
     - PASS, as above

Self-test
---------

``edge_leaves_copy.patch`` is applied to a copy of ``rtl/switch_ctrl.v`` in the work
folder. It lets a signal-fail pin edge take ``switch_ctrl`` from COPY back to IDLE
without ``copy_done``. ``make prove-switch-ctrl-copy-selftest`` runs a bounded check of
depth 24 from reset with ``smtbmc yices``, without the invariants so that the trace
must break the rule itself. It passes on the RTL and must fail on the patch:

.. code-block:: text

   -, task bmc: sby status PASS, expected PASS
   summary:   failed assertion switch_ctrl_copy._witness_.check_691 at switch_ctrl_copy.sv:119.9-119.52 step 7
   DONE (FAIL, rc=2)
   tests/formal/switch_ctrl_copy/edge_leaves_copy.patch, task bmc: sby status FAIL, expected FAIL

The failing line is the rule. In the trace, ``e_sf`` rises at step 4, the first step
with the pins settled, and ``copy_start`` follows at step 5 while ``add_steer`` is still
clearing, so the copy is folded into the sweep. ``w_sf`` rises at step 5, the patched
COPY state goes back to IDLE at step 6 with the West edge pending, and ``copy_start`` is
high again at step 7 with no ``copy_done`` since step 5. The target took 3.6 s and
4.2 s in two runs.

Not covered
-----------

* The proof is on the RTL with a cycle-based reset. A reset edge between clock edges
  and the reset synchronizer itself are not modelled, and scan shift is outside the
  proof.
* The first cycle must be in reset, as in the miter. A power-up without ``rst_core_n``
  asserted is not covered.
* The sweep and the copy are not shown to end. The rule is a safety property, and a copy
  that never ends keeps ``switch_ctrl`` in COPY, which keeps the rule.
* The sign-off command still counts mutant 92 as a survivor.
