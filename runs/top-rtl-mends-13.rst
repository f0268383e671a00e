Top RTL mends of release 1.3
============================

Three defects of the top's own logic, each with legal input, were mended in
commit 28f4051. The partition's RTL did not change; its rebuilt base layers
equal release 1.2's digest (``make eco-base-part``, run
``eco-base-part-13``).

Late end of single-row layers
-----------------------------

The sequencer sent ``(H + min(H, 2)) x W`` steps and waited for all of them.
The trailing ``STEP`` commands carry no work, because a partition finishes an
output pixel as soon as its window's input pixels are expanded, and each took
about 3.5 cycles through the credit loop. At ``H = 1`` and width 56 or more
they outlasted the drains, so a sparse layer of width 80 ended more than 100
``clk`` cycles after its last output beat and ``IRQ_STATUS.DONE`` came 22
``pclk`` cycles late.

The sequencer now sends one step beat with each input pixel and ends the
layer when every pixel is sent, every drain issued, and every output credit
and every partition's step credit is home, so no credit reaches the next
layer. The end condition drives the layer control directly, which drops the
acknowledge in the same cycle when the request is already low. The
acknowledge now falls 2 ``clk`` cycles after the last output beat.

``tests/unit/top_layer_end_tb.sv`` runs twelve layers through ``ire_top``
and takes the ``pclk`` edge that set ``DONE`` from ``irq``, cross-checked by
APB reads:

.. list-table:: ``DONE`` after the last output beat, in ``pclk`` cycles (limit 5)
   :header-rows: 1

   * - layer
     - old RTL (001d2dc)
     - mended RTL
   * - 80 x 1 sparse, six phases
     - 21.52 to 22.32, FAIL
     - 3.56 to 4.18
   * - 64 x 1 sparse
     - 11.81, FAIL
     - 3.50
   * - 80 x 2 sparse
     - 3.57
     - 3.54
   * - 1 x 1 and 3 x 3 sparse
     - 3.11, 3.62
     - 3.95, 3.84
   * - 80 x 1 and 3 x 3 dense
     - 3.20, 3.38
     - 4.26, 4.31

The pace of every layer is unchanged (2,528 ``clk`` cycles from the first to
the last output at 80 x 1, 32 a pixel). The bench checks the beat counts, the
data, ``tlast`` and a second layer after each, but cannot see a credit leak
directly; the sequencer's own credit assertions are active in it.

Resets that cleared synchronizers across domains
------------------------------------------------

``rst_n`` cleared the acknowledge and core-state synchronizers in the
``pclk`` domain, and ``presetn`` the request synchronizer in the ``clk``
domain. Each output fell at any phase of the receiving clock into registers
that the reset does not clear: ``done``, ``acknowledged``,
``start_request``, ``apb_pslverr``, ``write_allowed`` and ``STATUS`` on one
side, and the layer state, acknowledge and start on the other. A core reset
could so set ``DONE`` for an abandoned layer, and an APB reset at the end of
the start's wait could leave the core hung.

None of the three has a reset now. The acknowledge has three stages and the
core state, which samples ``rst_n`` as data within one ``clk`` period, two,
so ``STATUS.CORE_RESET`` rises no later than the acknowledge that a core
reset drops. The configuration registers reset a ``pclk`` cycle after the
request has fallen, so a sample that could catch them resetting is always
discarded. The argument for each clear and release is in the Specification's
section Clock domains and resets and in the crossing entries of
``signoff/ire_top.toml``.

The first version of the mend (commit 28f4051) failed two runs of the
sign-off's bench. In ``test=reset_apb`` an APB reset that fell before the
sixth ``clk`` edge after the ``START``, where the core can acknowledge at the
earliest, reached the core only as the request's fall at the next ``pclk``
edge, up to 5 ns later, and the layer ran; the old asynchronous clear had
cancelled it at once. In ``test=apb`` ``STATUS.CORE_RESET`` lagged ``rst_n``
in test mode, where the reset synchronizers are bypassed. Commit 6cbf9e4
adds a two-stage synchronizer of ``presetn`` in the ``clk`` domain, with no
reset, lengthens the wait from three cycles to six, so that a reset that
fell before the sixth edge has passed both stages when the core decides at
the ninth, and shows ``rst_n`` itself as the core state in test mode. The
bench then passed all 16 runs (run ``so-bench-r2``).

.. list-table:: Tests, each run on the old RTL and on the mended one
   :header-rows: 1

   * - test
     - old RTL (001d2dc)
     - mended RTL
   * - ``top_apb_reset_skew_tb``: ``rst_n`` swept over a ``pclk`` period in
       10 ps steps, 16 lanes with their own clear and data skews up to
       200 ps, first stages that resolve at random
     - FAIL, ``DONE`` and ``irq_level`` set in 21 of 500 phases (seed 1),
       14 to 21 on seeds 2 to 8
     - PASS on seeds 1 to 8 with skews of 200, 1,000 and 2,500 ps
   * - ``make reset-crossings``: registers reached from a synchronizer that a
       foreign reset clears, in the elaborated RTL
     - FAIL, 19 registers from ``u_request_sync``, ``u_acknowledge_sync`` and
       ``u_core_state_sync``
     - PASS, ``u_irq_sync`` reaches only the ``irq`` pin
   * - ``make reset-crossings-cases``
     - (the check is new)
     - the foreign case fails on its state register, the clean case passes

Weaknesses found on the way: the skew bench draws each instance's skews once
a run, so a run covers 16 combinations; the structural check counts only
resets that elaboration turns into a reset pin, which errs towards false
failures; ``top_apb_tb`` now expects a start whose ``pclk`` stopped for the
whole core reset to stay pending, which is outside the rule that both clocks
run during a reset. ``top_sequencer_tb`` passes with the step-credit term
taken out of the end condition, because its partition model returns credits
long before the last drain.
