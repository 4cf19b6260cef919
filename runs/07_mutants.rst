First mutant run
================

The first mutant run (``signoff run signoff/wqe_cache.toml --only lock,design,bench,mutants -j 6``) on
commit 988efe8 meets both bars, 26 of 30 mutants caught over all modules and 16 of 20 in control logic.
It took 17.5 minutes, of which the bench's build and runs took 9.

Before that commit no mutant could be judged: with no mutant on, every run failed on the RTL as the
mutation reader reads it, since the head line of a 2-line descriptor carried the next line. A write at a
variable part-select position in the bank's reservation (``line_ways``) and in the fetch issue
(``ways_by_offset``) became a shift by a negative amount in that netlist, which the simulator evaluates
wrongly, so every granted way landed in slot 0. Both lists are now built at fixed positions, and each
module was proved equal to its old version.

Survivors
---------

These survive and each needs a better test. None has one yet at this revision.

==========  =============================  =======================================================
Mutant      Place                          Change
==========  =============================  =======================================================
1 (all)     ``wqe_bank_reserve.sv:183``    bit 3 of ``~need_consume`` inverted in the tag write go
14 (all)    ``wqe_ready_sched.sv:115``     flush finder's bit pointer reset value stuck at 1
18 (all)    ``wqe_west_ports.sv:127``      bit 38 of the host read skid address stuck at 1
22 (all)    ``wqe_reset_sync.sv:26``       AHB reset bypass input stuck at 0 (test mode only)
99 (ctl)    ``wqe_regs.sv:186``            write flag of a forwarded register access inverted
104 (ctl)   ``wqe_ready_sched.sv:115``     flush finder's bit pointer reset value stuck at 0
107 (ctl)   ``wqe_merge.sv:93``            counted flag of the C5 request inverted
109 (ctl)   ``wqe_flush.sv:70``            victim pop condition ``error_count == 0`` stuck at 1
==========  =============================  =======================================================

Mutant 22 shows that no run drives ``test_mode``. Mutant 18 needs a host read that waits in the skid
entry with a high address bit set, and mutant 1 a tag write that meets a lookup of a set whose way 3 is
filled.
