# Eyrie-FRM

Eyrie-FRM is the GFP frame mapper and demapper of a packet microwave modem. On
transmit it wraps Ethernet frames from a 64-bit AXI4-Stream in GFP-F,
scrambles them with x^43+1, fills gaps with idle frames and packs the stream
into codeword payloads of 240 to 1,920 bytes for the FEC encoder. On receive it
finds the GFP headers in the decoded payloads, descrambles, rebuilds frames
that span codewords, checks the FCS and sends the good frames out on
AXI4-Stream. It is one flat block in sky130hd at 83.33 MHz, with eight
512x32 SRAMs, four clocks and a scan clock.

![Routed layout](doc/images/eyrie_frm_routed.png)

The picture shows the layout of release 1.2 (`make ECO_NAME=rx_overflow
picture-final`), which is release 1.1's with the overflow ECO's cells added
and 580 cells taken out: the packet buffer on the west of rows A and B, the
transmit pair in row A and the receive pair in row B on the east, the logic in
the bands between them, and the clock roots with the clk_cfg registers in the
north band under the clk_sys pin.

## Release 1.2

Release 1.2 is signed off by run r11, `make signoff` from an empty build
folder on commit fd7d60a (runs/r11_release_1_2.rst): SIGNOFF PASS with 33
checks, lock, goals (7 of 7) and the record against release 1.2's rows
applying, and every own check and failure test passing (make exit 0). The
figures below are r11's unless a row names another run. The recording run
r10 (runs/r10_release_1_2.rst) wrote the record rows on a layout that
differs in the places of two flops; r11's record check compared 17 figures
with them.

What changed in function, and why. RX_OVERFLOW, which the link's control
reads, counted an overflowed codeword only with the next stored codeword's
descriptor, so a clk_rx loss, rst_rx_n or SOFT_RESET_RX before that codeword
lost the count (design review RC-3). The interface (doc/interface.rst,
section Codewords in) now counts each codeword that loses words to a full
buffer or descriptor FIFO once, within 8 clk_sys cycles of its first lost
word, whatever follows, and drops the next codeword's bad mark when a reset
comes between, since the reset already starts delineation again. In release
1.2 the receive port steps a two-bit Gray count at the first lost word,
cleared only by the clk_sys reset through a reset synchronizer of its own,
and clk_sys counts its steps into RX_OVERFLOW; the descriptors no longer
carry a count (181 flops fewer). The interface also gives the receive port's
bound after a clk_sys reset (RC-8): 8 clk_sys plus 8 clk_rx cycles. A review
of the change from the requirements, the interface and the change alone
(doc/design_review.rst, RC-10 to RC-20) found one older fault: a clk_sys
reset with clk_rx stopped left the buffer's clk_rx side as it was, so frames
from before the reset could leave twice (RC-15). That side is now cleared by
the clk_sys reset at once. The bench run `rx_overflow_loss` (`make rx-overflow-loss`, 41 cases
then, 45 now) failed on release 1.1 with 69 errors and case R7 of
`rx_ready_mid_codeword` failed on the change as first written; both pass on
1.2. Release 1.1's count is planted as the fault `overflow_on_descriptor`, and
a count cleared with the receive port as `count_reset_with_port`, and
one that misses a codeword sent into the full FIFO after clk_rx returns
within a loss's drain (RC-17) as `count_masked_in_loss`.

How it reached the layout. The ECO is derived, not drawn: the patched sources
are synthesized, flow/eco_derive.py compares every endpoint of release 1.1's
layout netlist with the new netlist (registers matched by name, logic by
structure and on 4,096 random patterns), and flow/eco_derive.tcl copies the
changed cones into release 1.1's routed database, bridges the scan chains
round the removed flops, sweeps what they alone fed, places the new cells
beside their fan-in with every other cell locked and routes only the touched
nets. Against release 1.1 (run r11): 47 cells added (the derivation's 23 logic cells and 10 flops, and 14 buffers of the timing ECO), 580 removed (181 flops, the 392 cells that only they read, and 7 clock leaf buffers left without sinks), 2 resized, 0 moved; 47 nets added, 588 removed, 144 reconnected and 154 of release 1.1's routed again; the ten new flops on four clock leaves; die, rows and pins the same (`make ECO_NAME=rx_overflow eco-report`, which also compares with release 1.0; sign-off's frozen check holds placement, pins, pin order, outline, ports and clock trees, with the changed cells listed). The timing ECO, antenna, fill and
GDS stages follow unchanged. The netlist that sign-off compares with is the
synthesis of the patched sources, which its equivalence check proves equal
to the final netlist; `make equiv-final` proves the final netlist equal to
release 1.2's RTL and fails on release 1.1's netlist. On release 1.1's own
change the same method (`make ECO_NAME=rx_start eco-derive-trial`) gives a
layout equal to the drawn one at all 25,947 register pins and outputs, with
other cells and places, so release 1.1 keeps its drawn stage.

Building the releases. Release 1.0 is the frozen design in rtl/, tb/ and
flow/: `make base` builds its routed layout and checks its DEF digest against
run r07's. Release 1.1 is `make eco-flow-rx_start`, which checks its routed
and final DEFs against run r09's digests. Release 1.2 is `make
eco-flow-rx_overflow`. Each has its own sign-off configuration
(signoff/eyrie_frm.toml, signoff/eyrie_frm_rx_start.toml,
signoff/eyrie_frm_rx_overflow.toml).

## Release 1.1

Release 1.1 was signed off by run r09 on commit cc9594a (runs/r09_release_1_1.rst).
It changed the receive port so that it takes only a codeword that it saw
start after a reset or a clk_rx return (design review RC-1 to RC-9). It is
the ECO eco/rx_start on release 1.0's routed layout: three cells drawn by
eco/rx_start/layout.tcl beside their fan-in, nine nets routed again, then
the timing ECO's ten buffers and two resized input buffers; 13 cells added,
0 removed, 0 moved. Moved into the ECO form of this checkout, its bench
passes again with the same stop-restart figure (43,150 cycles), its eight
planted faults are caught on the patched copy, and its routed and final DEFs
rebuild to r09's digests; the rest of r09 was not run again.

## Targets and results

| target | specification | measured (release 1.2) | run | status |
|---|---|---|---|---|
| setup slack, every mode and corner, extracted, 5% OCV | 0 ns or more | +0.498 ns (func, ss_100C_1v60); shift +9.54 ns | r11 | met |
| hold slack, every mode and corner | 0 ns or more | +0.053 ns (shift, ff_n40C_1v95); func +0.054 ns | r11 | met |
| recovery and removal on every asynchronous reset pin | met at both corners | met in every mode and corner (sign-off slack) | r11 | met |
| clock skew in each functional domain, SRAM pins included | 0.6 ns | clk_sys 0.31, clk_cfg 0.22, clk_tx 0.11, clk_rx 0.24 ns at ss, on the sign-off extraction (clk_rx's was 0.09 ns before seven of its leaves went) | r11, check-clocks | met |
| insertion delay | 3.5 ns; clk_cfg 4.0 ns from the clk_sys pin | clk_sys 3.416 ns, clk_cfg 3.497, clk_tx 1.714, clk_rx 2.004 ns at ss, on the sign-off extraction | r11, check-clocks | met |
| clock slew | 150 ps at the typical corner; 0.75 ns in the constraints | 130 ps | r11, clocks | met |
| outline | 46% in a 2:1 rectangle, long side north; die 5.83 to 5.95 mm2 | core 3,400.32 x 1,700.00 um, die 5.889 mm2, 45.7% | r11, goals | met |
| signals on met1 to met4, power on met4 and met5 | no other layer | signals met1 to met4; supply met5 straps, met4, met1 rails | r11, routing | met |
| static IR drop | 3% per rail, 4 mW per SRAM | 0.20% (3.56 mV), fed at the strap ends (estimate) | r11 | met |
| DRC, LVS, antennas, routing | clean | 0 DRC errors, LVS clean, 0 antenna nets, 0 router violations | r11 | met |
| equivalence and RTL comparison of the final netlist | proved | equiv (with the synthesis of the patched sources) and rtl pass (scan_en held 0); `make equiv-final` proves the final netlist equal to release 1.2's RTL, exit 0, and fails on release 1.1's netlist | r11 | met |
| layout against release 1.1 (the ECO) | only the change | 47 cells added, 580 removed, 2 resized, 0 moved; 154 nets of release 1.1 routed again; die, rows and pins the same | r11, frozen and eco-report | met |
| bench runs | all pass | 18 of 18 on RTL; gatesim on the synthesized and final netlists; `rx_overflow_loss` (45 cases) passes | r11 | met |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | r11 | met |
| mutants | 85%, 70% in control | 28 of 30 (93.3%), 20 of 20 in control | r11 | met |
| planted faults | each caught | 11 of 11, release 1.1's count and release 1.0's port among them | r11 | met |
| carrier throughput | at least 1,200 Mb/s | 1,200 Mb/s (workload run) | r11 | met |
| scan | eight chains, shift through every chain | 8 chains, 568 to 726 flops (chain 7 lost the descriptors' overflow flops); every chain shifts on the final netlist | r11, scan-shift | met |
| control outputs after reset, four states | none unknown | none, on RTL and the final netlist | r11, reset-x | met |
| stop-restart run | under 50,000 clk_sys cycles; passes on RTL and the final netlist | 25 stops per modem clock; ten seeds on release 1.2's RTL in 41,395 to 43,686 cycles; seed 2 passes on the final netlist; 43,150 in sign-off's bench | r11, stop-restart | met |
| hand-off views | views that a parent can read | slow, typical and fast models within 9 ps of the block's port slack in a parent design | r11, check-handoff | met |
| size | about 28,000 placed cells (the plan's size section); ceiling 72,000 | 18,458 synthesized, 26,262 placed, 309,508 um2 of cells | r11 | met |
| power (workload run, typical corner) | no limit | 91.6 mW, 65.3 mW of it the SRAMs (estimate) | r11 | figure |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 33 checks, levels not applicable | r11 | met |

Slack, power and IR-drop figures rest on the typical-only SRAM model and are
estimates.

## What is closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
(doc/design_review.rst) and the integration notes (doc/integration.rst); all
RTL units; the reference model and the top-level testbench; constraints for
modes func and shift with a reason on every exception; the flow from
synthesis to GDS (scan flops and eight chains with lockup latches, clock trees
with the clk_cfg divider at the clk_sys root, repair in both modes and
corners, routing on met1 to met4, an ECO stage and an antenna round on the
routed layout, fill and the GDS merge); release 1.0's layout rebuilt from
this checkout, and the functional ECOs of releases 1.1 (drawn) and 1.2
(derived from synthesis) as patch sets in eco/, each with its configuration,
change report and equivalence with its RTL; the hand-off views and their
check in a parent design; the project's own checks (floorplan and scan,
supply layers, scan shift, four-state reset, the model's self-test,
stop-restart for ten seeds on RTL and one on the netlist, the receive
overflow run, clock skew and insertion and clock slew on the sign-off
extraction, utilization, hand-off views, antennas, the final netlist's
equivalence, the derivation's refusals), each seen to fail on a damaged
input.

RTL freeze: rtl/ is release 1.0's RTL, frozen at commit 2d1b68b. Later RTL
changes are patches in eco/, each with the failing test that gave its reason
named in its commit, and reach the layout as a functional ECO on the release
before.

signoff/pending holds no row. These weaknesses are known and listed:

- clk_sys insertion is 3.416 ns (3.432 ns in release 1.1) on the sign-off extraction against
  3.5 ns. Trials on the same RTL moved it between 3.37 and 4.43 ns with the
  shape of the tree (runs r05d and r07), so a new layout can use up the
  margin; the ECOs changed only the tree's loads (release 1.2 took 19 clk_sys sinks away).
- Mutants: 28 of 30 and 20 of 20 in control logic (run r11). The two
  survivors are the Gray copy's clear at release, stuck at 0 (frm_tx_buffer),
  and the packet buffer's read enable stuck at 1 as the condition of its bank
  register. tb/README.rst argues for each that no sequence at the ports within
  the specification shows it, so no test answers them; neither argument is
  proved by a tool. The run `rx_overflow_loss` is not one of the sign-off
  bench's twelve runs (its limit), so coverage and mutants do not count it;
  the count's logic is exercised in the sign-off runs only by `stalls` and
  `rx_ready_mid_codeword`.
- The receive overflow cases with a full buffer run clk_rx at 2.2 ns, outside
  the interface's rates, because delineation outruns the port at any legal
  rate, and place an event only near, not on, the first lost word. The
  snapshot lands 9 to 13 clk_sys cycles after that word, so a count a few
  cycles late passes. The drain cases (RC-17) return clk_rx at 50 MHz only
  and send one or two codewords; how many of a longer run sent during the
  drain are counted (RC-20, about every other one in a probe run) is not
  checked. The 32-bit wrap of RX_OVERFLOW is not reached (RC-13). A static hazard in the synthesized
  enable of the two-bit count at an rx_rst_n edge is not excluded (RC-19).
- R7's SOFT_RESET_SYS cases always include a declared loss, and the bench
  reads the port's ready time there from the loss rules; no case has
  SOFT_RESET_SYS with clk_rx stopped and no loss. The bench reads "8 clk_sys
  plus 8 clk_rx cycles" as 8 clk_sys edges and then 8 clk_rx edges.
- The bench case for a return while 16 codewords are held (RC-3) cannot
  reach that state at a return, since every return resets the buffer as a
  unit; the short codewords around the ready moment (RC-4) bound the bad
  codewords rather than count them. The rule that a codeword is stored two
  clk_rx edges after its `mrx_last` lives in the bench, not in the model.
- No bench run toggles scan_clk, so scan is covered by the scan shift
  simulation on the final netlist alone. No test patterns exist.
- The stop-restart run's bound of 50,000 clk_sys cycles is measured, not
  proven: its count of stops and its traffic are fixed and only the phases are
  random.
- The derivation compares endpoints on random patterns; 118 endpoints that
  seldom toggle are trusted on them, and only the equivalence proofs of the
  final netlist settle the result. It adds and removes flip-flops only, and
  places cells at the mean of their pins without timing. files.synth of
  release 1.2 is the synthesis of its patched sources, not release 1.1's
  netlist with the change, since the change names layout nets; sign-off's
  equivalence check proves the final netlist equal to it. Release 1.1 keeps
  its drawn stage, which the derivation reproduces in function but not in
  cells, names or places.
- The ECO of release 1.1 made the timing ECO resize the input buffers of
  mrx_valid and mrx_last, so the abstract's antenna gate area of these two
  pins differs from release 1.0's.
- The router's own antenna check credits the driver's diffusion to nets into
  SRAM pins, where sign-off does not, so OpenROAD's check of the routed DEF
  stands in for it in the flow (tools/README.rst).
- The timing models are of mode func alone; the resets, mtx_stop_req and the
  scan pins are bounded inside the block and are left out of the parent check.

## How to build and test

The repository holds the frozen design, release 1.0, and each later release
as a functional ECO in eco/ on the layout of the release before it. An ECO's
folder has an RTL patch and a test patch, which make applies in order with
those of the ECOs before it to a copy of rtl/, tb/, model/ and design.json
under build/eco/NAME/src, and a level.mk that gives its layout stage. Each
release has its own sign-off configuration: signoff/eyrie_frm.toml for
release 1.0, signoff/eyrie_frm_rx_start.toml for release 1.1 and
signoff/eyrie_frm_rx_overflow.toml for release 1.2. They share
signoff/eyrie_frm.shared.toml and include the locked limits unchanged, and
an ECO's configuration adds a [frozen] table on the layout it was applied to
and goals of its own.

The test command, which CI runs on a clean checkout:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the
latest release's configuration and its patched sources, that release's model
self-test, the frozen design's flow through detailed placement with its
checks in both modes (no unconstrained endpoint, no constraint that matches
nothing, legal macros, every supply connected), equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan, scan and supply-layer check together with its tests on damaged
layouts. CI does not build the released layout. On a clean clone of commit
fd7d60a with an empty HOME, `.ci/run` passed in 7 minutes 15 seconds beside
the DRC step of run r11 (bench 122 s, coverage 127 s, mutants 300 s, the flow
part 2 minutes). Before commit 2803780 every bench run was called from one
initial block, the simulator's build of the bench took 21 minutes, and CI
took 52 minutes.

The whole flow and sign-off run outside CI with `make signoff`. It builds
release 1.0's routed layout (`make base`), then each ECO's level in turn
through GDS (`make eco-flow-NAME`, in build/eco/NAME/flow), and on the latest
level runs the sign-off extraction alone, builds the hand-off views on it,
runs the sign-off command with the committed record compared, and then the
project's own checks and their failure tests. `make signoff-record` renews
runs/signoff.csv after a change that moves the main figures.

Release 1.0 alone: `make base` gives its routed layout, `make final` its GDS
in build/flow/final, and `make signoff-level` signs it off with
signoff/eyrie_frm.toml. Release 1.1 alone: `make eco-flow-rx_start`, which
also checks that its routed and final DEFs have run r09's digests. Release
1.2 alone: `make eco-flow-rx_overflow`.

Single stages of the frozen design: `make synth`, `floorplan`, `pdn`, `scan`,
`place`, `stitch`, `dpl`, `cts`, `grt`, `drt`, `eco`, `antenna`, `final`.
On a level, `make ECO_NAME=NAME TARGET` (for example `make
ECO_NAME=rx_overflow eco-report`), and `make eco-sources-NAME` for the
patched sources alone. `make rx-overflow-loss` runs the bench run
`rx_overflow_loss` on the latest release's sources. `make report` gives placed timing and congestion,
`make clock-stages` the stages of the latest clk_sys sinks, `make
power-sources` the sign-off feed points, and `make picture-final` the picture
above. A stage is rebuilt when the content of a script, setting or source
that it reads changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence run on the tools named in tools/README.rst, which
also gives their versions and which tool runs each step. OpenROAD draws the
pictures and checks antennas on the routed DEF, KLayout merges the GDS, and
Verilator runs the testbench as sign-off does.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL of the frozen design, release 1.0, one module per file |
| model/ | the reference model used by the testbench's scoreboard |
| tb/ | the top-level testbench and its run table, and the scan shift and reset benches |
| constraints/ | SDC for modes func and shift, and the hand-off constraints |
| flow/ | one script per stage, settings and make rules of the frozen design |
| eco/ | one folder per functional ECO: RTL and test patches, layout stage, planted faults |
| scripts/ | the project's own checks: floorplan and scan, clocks, slew, utilization, hand-off views, simulations |
| tools/ | tool commands, router options, synthesis script and versions |
| signoff/ | sign-off configuration, locked limits and open items |
| views/ | the committed timing models and abstract, rebuilt by `make handoff` |
| doc/ | specification, plan, review table, integration notes, layout picture |
| runs/ | table of runs, a record of each run that decided something, sign-off figures |
| tests/cases/ | damaged inputs that the project's own checks must reject, and planted faults |
