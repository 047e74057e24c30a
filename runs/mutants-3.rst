mutants-3: mutant check of the top-level testbench
==================================================

``signoff run signoff/dispatch_top.toml --only design,bench,mutants`` draws
30 mutants over all modules and 20 more in control logic, and runs the ten
bench runs on each.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - bench change before it
   * - mutants-1
     - 21
     - 16
     - none
   * - mutants-2
     - 24
     - 16
     - way-1 tag compares in every bank, one-bit neighbours of a held
       address, two drops in one cycle
   * - mutants-3
     - 25
     - 18
     - a jump past the handler's end into an unbuffered row on every lane;
       an in-flight grant in one bank followed by a compare in the next; a
       lock-free and a locking message to one address two cycles apart

mutants-3 still misses the bar for all modules by one, so ``dispatch_top:mutants:all``
stands in ``signoff/pending``. The survivors and what would show each at the
ports are listed in *Verification*, section Mutants. One run takes about 25
minutes on four cores (about 30 s a mutant, with the proofs on survivors).
