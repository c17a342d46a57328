012: ring reset sweep in the bench
==================================

The specification's table of reset lengths gives ``ring_rst_n`` a minimum of 8 ``ring_clk``
cycles. Until now the bench applied a ring reset alone only in the ``ring_reset`` run, for 10
cycles at one point of one access, and for 10 cycles in the ``counts`` run. The
``ring_reset`` run now ends with a sweep of ring resets of exactly 8 cycles, alone, at each cycle
of an access. The RTL is unchanged, and every check of the sweep passes on it.

The sweep
---------

After its own checks the run resets the core, plays ``workload/s0``, and takes the ring once the
segment's table writes have returned. Lambda for QP 50 and 51, which the segment does not use,
get values drawn from the seed. For each reset the bench holds a decision at ``dec_*``, waits a
random number of idle ring cycles, and sends a read or a write of lambda. The pin falls in the
middle of ring cycle -2 to 12 of the access, where 0 is its entry and 12 its exit, so the domain
reset meets the frame from its entry edge to three cycles past its exit. A frame for another node
enters at a random cycle after the access. This gives 30 resets, 15 for reads and 15 for writes.

Each reset is checked as follows:

* ``ring_out_valid`` is low from the third edge after the pin falls until the next access comes
  back, so the frames inside the node are lost.
* The access is lost when the domain reset acts before its exit (pin falling in cycles -2 to 9),
  and comes back with status ok otherwise.
* The held decision is taken while the ring is in reset, and the segment's decisions stay exact
  to its end.
* An access entering in the first cycle after the reset (on the fifth edge after the pin rises)
  comes back with status ok, or busy only within 16 cycles of the swept access. One 16 cycles
  later is ok and reads the same value.
* Lambda holds the old or the new value after a write that met the reset, and the new one after
  a write answered before it.

From ``make sim PLUSARGS=+test=ring_reset`` at 3cce93e (941 ps, seed 1)::

   27142.500 ns: ring reset sweep: 8 ring cycles low, the pin falling in cycles -2 to 12 of an access (0 entry, 12 exit), lambda 073 = 00000530, 072 = 00000dca
   33652.500 ns: ring reset sweep: write, pin fell in cycle -2 of the access: lost, write not performed, next access ok
   34147.500 ns: ring reset sweep: write, pin fell in cycle 0 of the access: lost, write performed, next access ok
   37612.500 ns: ring reset sweep: write, pin fell in cycle 10 of the access: answered, next access ok
   38502.500 ns: ring reset sweep: 30 resets, 24 accesses lost and 6 answered before the reset; first access after it 30 ok, 0 busy; lost writes 10 performed, 2 not; 59 decisions taken during the resets
   BENCH PASS

The sign-off command's bench check (``--only design,bench``) passed all twelve runs at 941 ps
and at 833 ps, where the summary is the same but for 46 decisions taken during the resets. The
simulator passed the run at both periods with seeds 1 to 4, and on the synthesized netlist from
an unknown start and from three random starts. Coverage (lines 99.4%, branches 98.8%) and mutants
(29 of 30 and 19 of 20 caught) are as in release 1.4, at d9a34ab.

Run time
--------

Times are Verilator's wall time for the sign-off's build of the bench, before (6007c64) and after
(3cce93e), on the shared machine. The twelve runs were timed one after another in three rounds.

=====================================  ==================  ==================
Run                                    Before              After
=====================================  ==================  ==================
``ring_reset`` at 941 ps               0.34 to 0.38 s      0.94 to 0.99 s
``ring_reset`` at 833 ps               0.33 to 0.42 s      1.01 to 1.04 s
``ring_reset``, simulated time         19 us               54 us
all twelve runs in turn, 941 ps        11.1 to 11.4 s      11.5 to 13.0 s
=====================================  ==================  ==================

A broken copy
-------------

``make ring-reset-bad`` copies the RTL into the build folder and feeds the ring node's
core-running synchronizer from ``core_rst_n & ring_rst_n``. That copy answers the first access
after a ring reset alone with status core reset, because the synchronizer still reads low for
one cycle after the domain reset ends. The target passes only when the ``ring_reset`` run fails
with the sweep's error first::

   ring-reset-bad: a ring node that answers core reset after a ring reset must fail the ring_reset run
   first error: ring reset sweep: the access in the first cycle after the reset returned status 3 (read, pin fell in cycle -2 of the access)
   BENCH FAIL: 12 errors
   ring-reset-bad: the ring reset sweep caught the broken copy

It takes about 2 s and is a step of ``make test``. The first twelve resets each gave this error,
and the bench stopped at its limit of 12 errors. All twelve runs of the bench at 6007c64 and the four-state
reset simulation pass the copy, and with that bench the target fails.

A copy whose node starts a request without having seen the acknowledge low (``start`` without
``~acknowledge_seen``) passes the sweep. A probe outside the repository showed that at 941 ps and
at 833 ps the ring side sees the acknowledge and the request low from the sixth edge after the pin
falls at the latest, while the domain reset lasts until the twelfth. A ring reset of the minimum
length therefore leaves the crossing idle before the node can start a request, and the term
matters only where a ring reset ends sooner, which the specification does not allow. No bench
run within the specification's limits can show this defect.

Not checked
-----------

* The sign-off's ``gatesim`` check was not run, and no run used the final netlist.
* ``make test`` was not run as a whole. Only its new step was timed.
* The busy outcome of the first access was never seen, since the node answered ok after every
  reset.
* Whether a read that was lost in the reset was performed in the core cannot be seen from the
  ports.
* Ring and core resets together at their minimum lengths are covered only at power-up (the
  ``resets`` run and the four-state reset simulation), not at each cycle of an access.
