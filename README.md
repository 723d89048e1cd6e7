# rohcd

rohcd is the uplink ROHC header decompressor of a base-station user-plane chip. It takes deciphered
ROHC packets (RFC 3095 profiles RTP/UDP/IPv4 and UDP/IPv4, large CIDs) on a 256-bit AXI4-Stream,
restores their headers from 1,024 per-flow contexts and sends the rebuilt packets in arrival order on
a 512-bit AXI4-Stream. ACK, NACK and STATIC-NACK records go back to the downlink compressor, and
configuration, counters and memory BIST are reached through a register ring on its own 125 MHz clock.
The block is four identical lane partitions (`rohcd_lane`, 256 contexts and three context SRAMs each)
and a top (`rohcd`: ingress, payload buffer, tag FIFO, row buses, egress, feedback builder, ring),
built in ASAP7 at 800 MHz with the project's own Yosys and OpenROAD flow.

![rohcd routed (run 45, on the lane of run 43)](runs/pictures/rohcd_run45_final.png)

The routed block: the four lanes in a 2 x 2 array around the central and clock
channels, the tag FIFO and the two payload SRAMs stacked from the south strip up on the east side with
the egress column beside them, ingress pins from 40 to 100 um on the west edge and egress pins on the
east edge.

**Status: the lane is signed off, the block is not.** The RTL, the specification, both benches and
the protocol models are in place. The lane reads the RFC 3095 formats as the RFC lays them out: the
order of the UO packets' CRC-3 and CRC-7 over the CRC-STATIC and then the CRC-DYNAMIC octets, the RTP
dynamic chain's RX flags octet, the profile-2 Extension 3 flags octet, and, in a profile-1 context with
IPv4 RND = 0, the UO-1-ID, UO-1-TS, UOR-2-ID and UOR-2-TS formats that the T bit tells apart. The bench
run `rfc_formats`, built from the RFC's layouts without the model, fails on the earlier RTL for each
of these. The lane is routed to GDS by `make` on that RTL through a timing ECO and its post-route swaps
(run 43), and its full `signoff` run ends in SIGNOFF PASS, with 12.1 ps of setup margin at SS and
5.6 ps of hold at FF.

The top holds four lanes, so it is built again on run 43's lane views (run 45). It was routed to GDS
by `make` with 0 routing violations: its hold repair on the global route uses the kit's HB delay cells,
which took the cells in front of the ingress's input pins from 1,064 to 368 and let the incremental
global route end, and its post-route patch places its new cells on their nets' paths round the lanes.
Its full `signoff` run ends in SIGNOFF FAIL. Hold is met in every mode and corner (+2.3 ps), and setup in mode
shift and at TT and FF; setup misses by 9.5 ps at SS on 3 endpoints from `in_tkeep[4]` into the
ingress. 113 pins are over the 320 ps slew limit at SS (up to 591.6 ps), most of them inputs of
buffers from placement on nets routed before the patch, and the port registers' clock arrival lies
up to 62.95 ps from their mean, against 62.5 (1 register at SS, 7 at FF). DRC, LVS, routing,
equivalence, gate-level simulation, power and IR drop, the SDC, coverage and mutants pass; one top
mutant survives (`start` stuck at 0 in `u_top_bist`'s `running`, rtl/top/rohcd_top_bist.sv line 87)
and has no test yet. Each miss has its row in `signoff/pending`. The project's flat timing last ran on
the layouts of run 34, where it read hold misses on the ports against the flat session's port
reference and a shift-mode setup miss on `scan_en` into lane 3 (-99.7 ps, review finding DR88); the
flow has bounded `scan_en`'s setup at the top since f66270f, and the flat check has not yet run on a
top built with the bound.

**RTL freeze is declared on the RTL of 37c39be, with two changes since.** The lane's reading of the
RFC 3095 formats above was mended in 47f5852 and 1f43ece, and in 0da9c8b for the RND = 0 formats, each
on a failing `rfc_formats` run, and `rtl/` is otherwise unchanged since the freeze. Coverage runs in CI
(`make ci`). An RTL change needs a reason from a report, a review finding or a failing test. The limits
L1 to L4 and L6 and the open point O2 of `doc/plan.rst` stand, among them the latency behind a
TS_SCALED division (37 cycles against 24, row `latency_behind_division`) and the rejection of a UO-1-ID
with an extension (L6, DR96). The freeze fixed the outlines that `doc/plan.rst` derives, and the lane's
is a setting of its flow (`flow/rohcd_lane.cfg.tcl`): the lane is 102.168 x 129.6 um, its width set so
that the cells expected at placement (4,984 um2, 14.5% over the first synthesis's 4,353 um2) fill 54%
of the core less its three SRAMs (53.9% measured at placement in run 08) under the height of its SRAM
column; the block is 322.33 x 343.17 um, the 2 x 2 lane array with its 11.88 um central and 9.99 um
clock channels and the strips round it.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane header rate | one header every 4 cycles | 4.00 cycles (first pass), 8.00 in a repair storm with 2 decoders | lane bench `back_to_back`, `storm_workload`; `make ci` in a clean clone at 7423fdd |
| Block packet rate, 64-byte packets | one every 2 cycles | 2.000 cycles in a repair storm on all lanes, for back-to-back 64-byte IR packets over the four lanes, for 64-byte IR packets on the two lanes of one egress row (2.497 before the O3 fix), for a row's RTP IR packets alternating with two-beat packets (2.497 before the O4 fix), for kept packets alternating with dropped ones, counting both (4.000 before the O5 fix, on one row and on two), and for RTP IR packets alternating with dropped ones on one row (2.500 before the DR63 fix) | top bench `workload`, `ir_row` (its `ir_mixed` and `drop_mixed` parts for O4, O5 and DR63), `signoff run --only lock,design,bench,coverage,mutants` at 33a7860 (bench, 100% lines, 99.864% branches, 29 of 30 mutants); `make ci` in a clean clone at 5f7ce73 for the rest |
| First ingress beat to first egress beat | at most 24 cycles | 16 (first pass), 20 (second pass); 37 behind a TS_SCALED division (open) | top bench `workload`, `latency`; `make ci` at 7423fdd |
| Lane cells (planned 24,000, ceiling 48,000) | nearest 24,000 by `NUM_DECODERS` | 30,164 synthesized with `NUM_DECODERS` = 2 (`signoff` size; 29,012 before the RND = 0 formats, 30,057 before the earlier format corrections); 40,576 routed after the post-route swaps | run 43 (0da9c8b RTL, 02f2482 flow) |
| Top's own cells (planned 14,000, ceiling 28,000) | | 20,929 synthesized with the header slots, 21,006 with the O3 fix, 21,026 with the O4 and O5 fixes (663e3c4), 21,006 with the DR63 fix as well (33a7860), 20,984 with the row mux gate on the ready registers (37c39be, `signoff` size); 45,166 routed with taps (run 32), 1,303 of them added by hold repair on the global route; 46,001 after the post-route patch (run 34: 11 clock repeaters, 34 clock delay buffers, 75 slew buffers, 715 hold buffers); 47,738 after the patch and trim of run 42; 46,089 after those of run 45 (flow report), 942 of them from the hold repair on the global route with delay cells | runs 05, 25 and 26 (1a2455c RTL), 28 (0ca0845 RTL), 30 (33a7860 RTL), 32 (37c39be), 34 (7dfe00d), 42 (d12d19b), 45 (3fab21a) |
| Core clock | 800 MHz at SS with 5% OCV, 35 ps setup uncertainty | lane routed: met in every mode in `signoff` (+12.1 ps), +19.4 ps in the flow's own report; top routed on run 43's lane: -9.5 ps at SS in func and bist on 3 endpoints from `in_tkeep[4]`, met in shift and at TT and FF (`signoff`, run 45; +17.7 ps at SS in run 42, on run 40's lane); in the flat session of both levels (run 34) met in func, -99.7 ps in shift on `scan_en` into lane 3 (DR88) | runs 43 (lane), 45 and 42 (top), 34 (flat) |
| Hold at FF | 8 ps uncertainty | lane routed: met in every mode in `signoff` (+5.6 ps); top routed: met in every mode and corner (+2.3 ps at FF, `signoff`, run 45; -4.0 ps at FF on 2 endpoints in run 42, -5.1 ps on 11 in run 34); flat (run 34) -26.0 ps at FF on the scan inputs and -19.7 ps at SS on `in_tkeep[23]` | runs 43 (lane), 45 (top), 34 (flat) |
| Partition utilization | 54% | 55.0% after placement, 62.4% routed after the post-route swaps (the floorplan script fails it on the final database) | run 43 |
| Aspect ratio | block at most 1.3, partition at most 2 | block 1.06 (322.33 x 343.17 um), lane 1.27 (102.168 x 129.6 um) | runs 08, 30 (c8f16fc) |
| Top channels | at most 12 um | central 11.88 um, clock channel 9.99 um (5.99 up to run 29) | run 30 (c8f16fc) |
| SLVT share | at most 35% | lane 6.3% routed (`scripts/slvt_share.py` on the run-43 database), top 2.0% of cells after the patch and trim in the flow's report (run 45; 1.3% by `scripts/slvt_share.py` in run 42) | runs 43 (lane), 45 and 42 (top) |
| Clock insertion and skew | 500 to 600 ps flat, skew 100 ps | lane alone: port registers within `signoff`'s skew limit (run 43); top routed: clk sinks 409.5 to 681.7 ps flat at SS (skew 272.2 ps, port registers' mean 599.7 ps, `make check-clock-flat`; 408.9 to 674.6 ps in run 32), every port register within 62.5 ps of the mean in `signoff` after the patch in runs 34 and 42, and up to 62.95 ps off in run 45 (1 at SS, 7 at FF; up to 157.6 ps off in run 32), and every clock pin within its slew limit in runs 42 and 45 (8 over in run 34) | runs 43 (lane), 32 (37c39be), 34 (7dfe00d), 42, 45 |
| Global-route congestion (review DR10, DR32) | every strip and channel routable | no overflow in any strip or channel; central channel 494 of 500 tracks at its fullest cut near its west mouth (99%, over the 75% a strip may use), clock channel 348 of 419 vertical at the crossing (83%); run 32's detailed route ends with no violation after 8 passes, and so does run 34's patch, which routes every net again; with the lanes' pin slew limit the first global route detoured the header bus round the lanes until the clock channel was widened (runs 27, 29, 30) | runs 31 (9d9faf6), 32 (37c39be), 34 (7dfe00d) |
| Static IR drop | 3% at 1.25 times storm power (1.9% top, 0.5% lane) | lane passes in `signoff` at 17.67 mW storm power (estimate, SRAM power from the specification, run 43); top routed passes: VDD 1.52%, VSS 0.94% at 116.75 mW (estimate, run 45; 1.51% and 0.94% at 116.85 mW in run 42); per lane instance at most 1.18% at 1.25 times storm power (`make ir-instances`, u_lane2 VDD, runs 32 and 34) | runs 43 (lane), 45 and 42 (top) |
| Memory BIST, all 15 SRAMs | passes | passes in RTL simulation and on the final netlists (March C-, 2,688 cycles) | `make netlist-bist-top`, run 32 (37c39be) and run 34 (7dfe00d) netlists |
| Scan shift through every chain | passes | all 48 chains shift on placed netlists once a leftover tie-off buffer was removed, which `flow/scan.tcl` now does; the final netlists shift through all 8 lane chains and all 40 top chains | `make netlist-scan-lane` on the run-43 netlist; `make netlist-scan-top`, run 32 (37c39be) and run 34 (7dfe00d) netlists |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lane passes; the top passes with 100% of lines, 99.864% of branches, 96.667% of mutants and 100% of control mutants; the top's draw leaves the lane modules to the lane's own run; one top mutant survives (see below) | `make ci` in a clean clone at e23d022 (37c39be RTL); the lane's figures again at 13f676f (0da9c8b RTL), where its mutant run lists no survivor |

Figures that rest on the kit's abstract SRAM models (typical-only Liberty, fake layouts) are estimates.

One mutant of the top survives the bench: `start` held at 0 in the payload BIST engine's `running` term.
It changes the ports only in the cycle after an accepted BIST start, where `out_tkeep`, `out_tlast` and
`out_tuser` clear one cycle later while `out_tvalid` is low, which the specification leaves open. The
bench's buffer-fill cases allow the ingress 2 and 3 lines past the 256 once full, a figure derived from
the registered `in_tready` and not stated in the specification.

## What you need

- `signoff` (the installed sign-off command; `signoff help`), which judges every level. Only its
  SIGNOFF PASS is a sign-off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11.
- SymbiYosys (`sby`, `yosys-smtbmc`) with the Yices 2 solver, for `make proof-rowbus`.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`), read where
  it lies.
- rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff`'s lock, design, bench, coverage and mutant checks at both levels, takes the lane
through global placement and holds it to the floorplan and scan targets, runs `signoff run --early` on
the placed lane and the synthesized top, and runs the four-state and SLVT scripts with their
self-tests. It also runs `make proof-rowbus` and its self-test: a SymbiYosys proof (bounded over 40
cycles and by k-induction) that the row bus with its mux register's clock gate on the ready registers
gives the same outputs as with the gate on the take, with `scan_en` low (review findings DR80 and DR86),
which needs `sby`, `yosys-smtbmc` and `yices-smt2`.

Other targets: `make lane-place`, `make top-place` (and `-synth`, `-floorplan`, `-pdn`, `-scan`, `-cts`,
`-groute`, `-route`, `-eco`, `-postroute`, `-final` for either level, `-patch` and `-trim` for the top),
`make lane-views`, `make model`.
The `cts` stage builds the clock tree and balances it by measurement: each clock gate's registers and each
free branch as a unit (at the top by 60% of what a unit lacks in each of three rounds, since a chain's buffers there
take more than the step that counts them), then at the top every register that its unit leaves more than 20 ps early, then the
SRAM clock pins and the lanes against the top's registers (`flow/cts.tcl`). The `groute` stage repairs
timing and routes globally: the lane repairs on the estimate of a first global route, and the top repairs
on placement estimates and then again on a global route, setup twice there so that the second repair sees
the first one's nets routed, with each new cell moved onto its path round the lanes by
`flow/channel_snap.tcl` before the legalizer. The top calls hold repair again while it adds buffers
(`flow/hold_repair.tcl`), since the tool's repair stops early while setup is short. `route` routes in detail in the
global route's guides. A level's route settings, where it has any, are in `flow/LEVEL.route.tcl` (the top
repairs and routes globally on 4 threads, routes in detail on 14 and ends its detailed route with pass 8).
A stage runs
again only when the content of its inputs changes. The lane goes through a timing ECO (`flow/eco.tcl`: port
register clock skew, slew, setup and hold on the extracted layout, then a full detailed route) and then its
post-route swaps (`flow/postroute.tcl` with `flow/rohcd_lane.postroute.tcl`: cells on paths short of 20 ps
swapped to SLVT on the extracted layout, which moves no wire, then the clock chain of a register short of hold
swapped to SLVT and the cells of hold-short paths to a slower flavour), from which it is finished. Up to run 21 the
lane's post-route stage also moved the older SRAM off the current one and routed every net again; the
floorplan now places it there, the macro move stays in `flow/postroute.tcl` outside the lane's build, and
the settings that ran it are those of `flow/rohcd_lane.postroute.tcl` at 249d2f8. The top's post-route stage keeps its detailed route whole and only
swaps flavours, which move no wire (`flow/rohcd.postroute.tcl`: no macro move, cells on paths short of 10 ps
to SLVT, the drivers of pins over the slew limit to SLVT, then cells on hold-short paths to a slower flavour
where setup keeps 20 ps). The top's post-route patch (`make top-patch`, `flow/patch.tcl` with
`flow/rohcd.patch.tcl`) then adds clock repeaters on long clock wires, clock delays for early port
registers, slew buffers and hold buffers on the extracted layout, and routes every signal net again in its
guides. The trim stage (`make top-trim`, `flow/postroute.tcl` with `flow/rohcd.trim.tcl`) swaps flavours on
the patched layout, a macro's own clock chain and the drivers of slow clock pins among them, and the top is
finished from it (run 34). Build results go to
`build/`. The top is built on the routed lane's views; `LANE_VIEW_STAGE=cts` starts it on the lane's clock-tree views instead.
`flow/views.tcl` writes each corner's timing view in a session of its own and gives every lane pin the cells' 320 ps
slew limit, which `write_timing_model` leaves out, so that the top repairs and checks the slew into and out of a lane.

`make signoff` rebuilds both levels to GDS, runs `signoff` on the lane and then on the top, and then
the project's own checks of what `signoff` does not measure: flat timing and flat clock insertion
across the hierarchy, the SLVT share, the floorplan and scan targets, the four-state run, the scan
shift and memory BIST simulations of the final netlists (`make netlist-sim`), the bump map against the
drawn grid (`make bumps-check`) and the IR drop of each lane instance per rail (`make ir-instances`).
Every check runs to its verdict, and the target fails if any failed. It takes hours and runs outside
CI.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, test plan, design review |
| `rtl/` | `common/` wrappers and package, `lane/` the partition, `top/` the top |
| `tb/` | top and lane benches, simulation models of the kit macros, the four-state bench |
| `model/` | Python reference model and the generators of the bench vectors |
| `model_check/` | Murphi models of the message exchange and the lane pipeline |
| `tests/cases/` | bench vectors and self-test inputs written by the project's generators |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/sdc/` by mode |
| `scripts/` | the project's checking scripts |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | run table, run records and layout pictures |
