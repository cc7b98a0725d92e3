# Quilotoa-HMP hint mapper

The hint mapper is a block of a broadcast and cloud transcoder. It takes the
side information of a decoded AVC, HEVC or AV1 stream as 128-bit block records,
maps it onto the 64x64 coding tree of the target picture at any scale from 1:1
to 2:1, and sends the encoder one 256-bit hint record per target CTU with
minimum and maximum depth bounds for each 16x16 region and 8-bit intra, inter
and skip priors. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps at the
slow corner), with 14 SRAMs in a 4:1 strip.

![routed layout](runs/6_final.png)

The picture is the routed layout of the first full pass (commit e10f866): the
west zone with the ingest, the twelve field SRAMs (grey) in six pairs on the
south edge with the bank control in the band above them, and the east zone
with the scheduler, lanes, aggregator, walker and the two node SRAMs. Cells
are coloured by threshold voltage (blue RVT, orange LVT, red SLVT); green
shows M7, the supply straps and the SRAM pin escapes.

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The first full pass of `make signoff` from
a clean checkout reached GDS and ran every sign-off check in both modes at
the slow, typical and fast corners (power and IR drop stopped on the
parasitics), and the project's own checks (run record
`runs/first_full_pass.rst`; RTL and flow of commits 4bb342b to e10f866 as
that record lists). The sign-off verdict is SIGNOFF FAIL: 20 checks pass
(among them bench, gatesim, coverage, mutants, equiv, structure, crossings,
placement, macros, grid, routing, DRC and LVS), and rtl, power, ir,
parasitics, slack, clocks, electrical and record fail. The misses
stand in `signoff/pending` with their figures: setup and hold, slew, clock
slew and port skew, parasitics, power and IR drop (which could not read the
parasitics), the RTL comparison, the run record (`runs/signoff.csv` is not
written yet), the clock skew script, the floorplan check on the final
database and the cell count. The routed
timing repair (`flow/6_3_eco.tcl`) is written but was off in this pass.
`make signoff` itself ended with `failed: signoff four-state clock-skew
check-floorplan`; the four-state script was fixed after that run and passes
on its final netlist. Since the run, the floorplan stage renames the flops
that carry port names, the fix for the parasitics miss, tried only through
global placement so far.

The RTL is frozen at commit 4bb342b (see the plan's RTL freeze section). An
RTL change now needs a reason from a report, a review or a failing test.

| target | limit | measured | where from |
|---|---|---|---|
| sustained rate (workload) | at most 96 cycles a CTU | 87.1 cycles a CTU, 4 lanes | bench `workload` in the first full pass |
| hint trace | cycle-exact with the first passing RTL | identical, on the RTL and on the final netlist | bench `workload` against `tests/cases/workload/trace.hex` (commit 357c1f7), sign-off `bench` and `gatesim` |
| bench, coverage, mutants | every run; 90% of lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.6% branches; 29 of 30 and 20 of 20 | first full pass |
| gate-level bench | every run from random and all-ones starts | 24 of 24 items pass | sign-off `gatesim`, first full pass |
| cells | about 104,000 planned at four lanes; 150,000 ceiling | 109,450 synthesized | sign-off `size` passes the ceiling; the first estimate of 50,000 was corrected to the four-lane count (`runs/lane_count.rst`) |
| setup at SS | no negative slack | -85.7 ps, 154 endpoints | sign-off `slack`, func, SS (open) |
| hold | no negative slack | -15.6 ps at SS, -40.2 ps at TT, -57.2 ps at FF | sign-off `slack`, func (open) |
| removal in shift | no negative slack | -81.7 ps on `s_axi_aresetn` | sign-off `slack`, shift, SS (open) |
| clock slew and port skew | 60 ps at TT; within 47.2 ps of the mean | 191.6 ps (99 pins); 78.0 ps (3 port registers) | sign-off `clocks` (open) |
| slew | 320 ps | 163 pins over at SS, worst 417.4 ps | sign-off `electrical` (open) |
| routing | no marker, no open or short | pass: 1,237,942 um of wire, no marker, open or short | sign-off `routing` |
| DRC and LVS | the kit's decks | pass | sign-off `drc`, `lvs` |
| static IR drop | 2% per rail with 4 mW an SRAM | not measured (parasitics not read) | sign-off `ir` (open) |
| starting utilization | 53% | 53.4% | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 11.5% of 151,506 cells | `make vt-share` on the final database |
| clock balance | one insertion delay for both clocks | means 516.6 and 520.4 ps at SS after the tree | `5_cts` of the first full pass |
| final utilization | | 60% (37,031 um2 of cells) | `6_final` of the first full pass |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written; LEF pins, supplies, Liberty corners and GDS outline checked | `make views` on the first pass's final database |
| scan chains | every chain shifts whole | 16 chains, 17,147 flops | `make scan-shift` on the final netlist |
| four-state reset | no unknown control output after reset | none on the final netlist | `make four-state` after its fix (see the run record) |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3, and the ASAP7 kit with its fakeram macros under
`$FLOW_HOME/platforms/asap7`.

## Test

    make test

runs `signoff run signoff/hint_mapper.toml --only lock,design,bench,mutants,coverage`:
the testbench on the RTL against the reference model, with mutants and line
and branch coverage. `.ci/run` also runs the model's self-test
(`python3 model/test_model.py`), the flow through global placement
(`make gpl`), the early sign-off run on the placed database (`make early`) and
the floorplan check (`make check-floorplan`).

## Build

| command | what it does |
|---|---|
| `python3 model/make_cases.py` | writes the test cases and expected hints in `tests/cases/` |
| `python3 scripts/capture_trace.py 357c1f7` | captures the reference hint trace of the first passing RTL |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place` | synthesis to detailed placement, each stage redone when its inputs change |
| `make cts`, `grt`, `route`, `eco`, `final` | clock trees, global and detailed routing, the routed timing ECO, fill and extraction |
| `make gds`, `picture` | the GDS stream and a picture of the routed layout |
| `make views` | hand-off views: GDS, LEF, Liberty (ss, tt, ff, a session each), netlists, SPEF, SDC |
| `make signoff` | everything above from the checkout, `signoff run`, and the project's checks |
| `make scan-shift`, `four-state`, `vt-share`, `clock-skew`, `check-floorplan` | the project's own checks, on the final layout and netlist |
| `make sram-trial` | the pin-access trial on field SRAMs |

The SDC sets no clock-path transition limit, so the project has no clock slew
script; the sign-off `clocks` check holds clock pins to its own slew limit.
