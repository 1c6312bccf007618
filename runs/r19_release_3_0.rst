r19: the release run of release 3.0
===================================

r19 is ``make signoff`` on commit 5ac73bd, on 8 threads, from an empty build
folder. It made release 3.0's sources (release 2.0's with speed/rtl.patch,
clk_sys at 11.0 ns), took the new layout from synthesis through the GDS, ran
the sign-off extraction alone, built the hand-off views of both modes on it,
ran ``signoff run signoff/eyrie_frm_91.toml`` with the committed record
compared, and then the project's own checks and their failure tests (make
-k). It took 64 minutes. The final DEF has the digest 87230aaa of run r18's
last layout (flow 7), and the views rebuilt to the committed ones.

The sign-off verdict is SIGNOFF PASS, with the lock, the goals and the
record applying::

   PASS  crossings    15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS eyrie_frm_91: 32 passed; not applicable: frozen, levels

make ended with exit 2, on one own check: ``check-handoff`` found the
hand-off model of cfg_awvalid pessimistic against the block's own timing,
by 65 ps at ss and 31 ps at tt in mode func (66 and 30 ps in mode shift),
against the check's 20 ps. Every other port compared within 12 ps, and the
check's failure tests passed. The cause inside the model writer was not
found (run r18), and the check was not changed, so the item stays open.

=====================================  ==================  ==================
figure                                 release 2.0 (r16)   release 3.0 (r19)
=====================================  ==================  ==================
clk_sys period                         12.0 ns             11.0 ns
setup slack (func, ss)                 +0.529 ns           +1.098 ns
hold slack (func, ff)                  +0.067 ns           +0.054 ns
clk_sys insertion, skew (ss)           3.381, 0.294 ns     2.987, 0.353 ns
clk_cfg insertion, skew (ss)           3.266, 0.186 ns     3.357, 0.083 ns
clock slew at tt                       122 ps              136 ps
power on the workload (tt)             63.14 mW            66.01 mW
IR drop, 4 mW a SRAM                   0.12%               0.14%
synthesized cells                      18,495              17,832
cell area                              305,673 um2         302,037 um2
mutants, control                       28/30, 20/20        29/30, 20/20
=====================================  ==================  ==================

The own checks that passed in r19: the model's self-test; clock skew,
insertion and slew and utilization (45.55%) on the sign-off extraction; scan
shift through all eight chains of 702 and 703 flops on the final netlist; the
four-state reset run on the RTL and the final netlist; stop-restart on ten
seeds of release 3.0's RTL at 11 ns (44,866 to 47,782 clk_sys cycles) and
seed 2 on the final netlist; the final netlist's equivalence with release
3.0's RTL (exit 0); ``rx_overflow_loss`` at 11 ns on seed 13; the SRAM gates'
bench from four starts; the gate placement check (16 gates, 12 to 19 um from
their pins); the power breakdown (clocks 10.58, registers 13.50, logic 3.87,
SRAMs 38.07 mW); the IR drop at the SRAMs' measured power (0.13% VDD, 0.12%
VSS); the bench's cycle bounds at 11 ns (``make speed-margins``: stop-restart
47,782 of 50,000, restart 2,982 of 4,000, stall 270 of 1,500); release 3.0's
three changed units against release 2.0's (exit 0); and the failure test of
each own check.

Beside r19, ``.ci/run`` on a clean clone of commit e045097 with an empty
HOME passed in 9 minutes 56 seconds. Earlier in the session, on commit
56c3afa's layout scripts, ``make rebuild-2.0`` rebuilt release 2.0 to r16's
final DEF (7c61e385) and passed its lock, design and bench checks, and ``make
rebuild-1.2`` matched r07's, r09's and r11's five DEF digests and passed
release 1.2's lock, design and bench checks.

Not run: test patterns; the bench on netlists other than sign-off's gate
simulation of the synthesized and final netlists; a whole-design proof of
release 3.0 against release 2.0.
