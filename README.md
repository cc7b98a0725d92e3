# Quilotoa-HMP hint mapper

The hint mapper is a block of a broadcast and cloud transcoder. It takes the
side information of a decoded AVC, HEVC or AV1 stream as 128-bit block records,
maps it onto the 64x64 coding tree of the target picture at any scale from 1:1
to 2:1, and sends the encoder one 256-bit hint record per target CTU with
minimum and maximum depth bounds for each 16x16 region and 8-bit intra, inter
and skip priors. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps at the
slow corner), with 14 SRAMs in a 4:1 strip.

![placed layout](runs/4_place.png)

The picture is the placed design of the first full pass (commit 4bb342b):
the west zone with the ingest, the twelve field SRAMs in six pairs on the
south edge with the bank control in the band above them, and the east zone
with the scheduler, lanes, aggregator, walker and node SRAMs. Cells are
coloured by threshold voltage (blue RVT, orange LVT, red SLVT).

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the reviews of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants. The first full pass of `make signoff` from a clean checkout (run
record `runs/first_full_pass.rst`) has placed, built the clock trees and
routed globally without overflow; its detailed routing had not finished when
these figures were written, so the GDS, the routed layout and the full
sign-off run are not on record yet. RTL freeze has not been declared. Open
items stand in `signoff/pending`.

| target | limit | measured | where from |
|---|---|---|---|
| sustained rate (workload) | at most 96 cycles a CTU | 87.1 cycles a CTU, 4 lanes | bench `workload`, commit 4e4f304 |
| hint trace | cycle-exact with the first passing RTL | identical | bench `workload` against `tests/cases/workload/trace.hex` (commit 357c1f7) |
| bench, coverage, mutants | every run; 90% of lines and branches; mutant bars | 12 of 12 runs; 99.8% lines, 99.6% branches; 29 of 30 and 20 of 20 | `make test`, commit 4e4f304 |
| cells | about 50,000 planned; 150,000 ceiling | 109,450 in the synthesized netlist | `make synth`, commit 4bb342b (open, `runs/lane_count.rst`) |
| setup at SS, placed | WNS no worse than -47 ps before the tree | +8.8 ps, TNS 0 | first full pass, `4_place`, ideal clocks |
| setup and hold after the tree | no negative slack at sign-off | setup -58.9 ps, hold +3.7 ps (placement parasitics) | first full pass, `5_cts` |
| setup and hold at global route | no negative slack at sign-off | setup -47.0 ps, TNS -0.97 ns; hold -39.7 ps | first full pass, `6_1_grt` |
| routing overflow | none before detailed routing | 0 at global route | first full pass, `6_1_grt` |
| starting utilization | 53% | 53.4% at the floorplan | `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 12.9% on the placed database | `scripts/check_vt_share.py`, commit fbdc7a8 placement |
| clock balance | one insertion delay for both clocks | means 516.6 and 520.4 ps at SS | first full pass, `5_cts` |
| DRC, LVS, IR drop, power, sign-off timing | sign-off limits | not run yet | first full pass in progress |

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
