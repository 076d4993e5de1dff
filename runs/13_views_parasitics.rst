Hand-off parasitics from sign-off's extraction
==============================================

The hand-off views of the ``529b63b`` layout were built again on commit
``b607363``, which takes the SPEF of every corner from OpenROAD's extraction
of the final DEF, with the kit's RC rules and cut resistances, in place of the
router's own extraction. The layout itself was not rebuilt. The router's
extraction had given clock nets a median of 0.89 times sign-off's
capacitance, and differed from it by up to 25% on single nets.

The three SPEFs now equal those of the sign-off run byte for byte, apart from
the date line. The extraction of three corners takes 105 s on one thread, and
``make views`` 2.1 minutes in all.

.. list-table::
   :header-rows: 1

   * - figure
     - router's extraction
     - sign-off's extraction
   * - worst setup slack of the ss view's constraints
     - +0.06 ns
     - -0.11 ns (sign-off -0.109 ns)
   * - worst hold slack at ss, tt, ff
     - +0.38, +0.15, +0.06 ns
     - +0.36, +0.13, +0.05 ns
   * - Liberty view against flat block, setup, ss / tt / ff
     - 7 / 5 / 2 ps
     - 7 / 5 / 3 ps
   * - Liberty view against flat block, hold, ss / tt / ff
     - 6 / 2 / 2 ps
     - 5 / 2 / 2 ps
   * - ``q_ready`` setup at ss in the views check's flat timing
     - -0.036 ns
     - -0.145 ns
   * - reference register of the ``clk_core`` budgets
     - ``u_context[5].u_queue.u_entry[1].word[33]``
     - ``u_context[3].u_queue.u_entry[3].word[14]``

``make check-views`` and ``make check-cases-views`` passed on the new views,
with 8 of 8 bad-input cases failing as expected.

Setup at ``q_ready``
--------------------

Both analyses time the same path, from the core reset synchroniser
(``u_core_reset.stage2``) through the run mux and a chain of inverters to the
port. They differ in the clock arrival that the 4.3 ns output budget counts
from. On sign-off's parasitics, with sign-off's reference register
``u_resolver.u_context[2].u_queue.u_entry[2].word[5]``:

.. code-block:: text

   sign-off (OpenROAD), -reference_pin budget
     5.3999  launch clock at u_core_reset.stage2/CLK (late)
    10.0555  data arrival time
    15.0240  reference register clock (9.615 + 5.409, late)
     -4.3000 output external delay
    10.4260  data required time           slack +0.3705

   views check, budget moved to the clock port
     5.4022  launch clock at u_core_reset.stage2/CLK (late)
    10.0562  data arrival time
     9.6150  clk_core port, no latency
     0.5961  output external delay (4.3 - 4.896, early reference latency)
     9.9111  data required time           slack -0.1452

OpenROAD takes the reference register's arrival in the sense of the path, so
a setup check on an output counts from its late latency (5.409 ns) and a hold
check from its early one. The same register's early latency is 4.896 ns, and
that 0.513 ns is the gap but for 3 ps of delay calculation. The 5% derate of the constraints then works
for the output instead of against it.

The integration notes (Port budgets, Timing views) count a budget from the
clock at the reference register and take the early latency on outputs for
setup, which is what 5% OCV asks for. The views check follows that rule and
is right. The flat block timed in that way, with the 0.173 ns of clock
reconvergence credit between the launching register and the reference
register, reads +0.028 ns. A view cannot take that credit, so the check reads
0.173 ns less. The router's extraction had put the gap at 0.406 ns, because
it shortened the launch latency by more than the reference latency.

Open items
----------

- ``q_ready`` has -0.145 ns of setup at ss on the view and +0.028 ns on the
  flat block by the integration notes' rule, where sign-off reads +0.37 ns.
  No check of the project fails on it, and the path was not changed.
- ``signoff run`` was not repeated, since the layout is unchanged.
