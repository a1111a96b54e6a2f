# kisumu-msckf tracking engine

A visual-inertial tracking engine for an industrial AR headset: a multi-state
constraint Kalman filter in Verilog on an LFE5U-85F in CABGA381, speed grade 8
(and later grade 7 with every rate unchanged). It takes IMU samples over SPI,
four camera strobes and feature tracks from the host over an LVDS link,
returns a pose for every IMU sample and logs to a HyperRAM.

The design is described in `doc/`:

| Document | Content |
|---|---|
| `doc/specification.rst` | the filter, its schedule, number format, Givens fold, unit streams, budgets |
| `doc/interface.rst` | ports, link framing and messages, registers, where requests meet |
| `doc/clock_reset.rst` | clocks, resets, every clock crossing and its bound |
| `doc/pinout.rst` | pin and bank plan |
| `doc/timing_budget.rst` | external interface timing budgets, assumed figures marked |
| `doc/design_review.rst` | review table of the plan |
| `doc/protocol_models.rst` | Murphi models of the link rules and the track-store pipeline |
| `doc/units/*.rst` | one section per unit, the bit-exact model and the testbenches |

## Test command

```
make test
```

This is what CI runs (`.ci/run` checks the tools, installs what is missing
and calls it). It lints the RTL with Verilator, checks that every synchronizer
input comes straight from a flip-flop (`flow/sync_inputs.py`), runs every
testbench registered in `tb/*.mk`, the Python model tests (`tests/model`, `tests/arith`,
`tests/engine`) and the flow tests, synthesizes the whole design with Yosys
`synth_ecp5` (the large units of `flow/synth_blocks.tsv` on their own, then
joined, with adders and compares of up to 8 bits mapped to LUTs, no wide
LUTs, and sync resets folded into the LUTs where D comes from logic), packs
it with `nextpnr-ecp5 --pack-only` for the LFE5U-85F in CABGA381, checks the
pins and the flip-flop census, and runs the planted faults of
`flow/mutations.tsv`. The steps run side by side
(`flow/steps.py`) and the planted faults last. Its last line is
`N passed, N failed`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make accuracy` | float64 variants and the bit-exact engine against the float64 reference on the ten trajectories |
| `make model` | the Murphi models (needs `rumur` from Debian) |
| `make ooc UNIT=name` | one unit of `flow/units.tsv` placed and routed alone |
| `make tb-core-full` | six full-load frames through the core in real time against the model (about 14 minutes) |
| `make pnr` | place and route on the committed seed and three others |
| `make release` | the release runs from a clean checkout |

Generated results go to `build/`, which is never committed. Every stage reruns
when the content of its inputs changes. Run records are in `runs/`.

## Status

What is built and checked, with the run or test that shows it. Test counts
are those of `make test` on the commit that carries this README, and each run
record names its own commit.

| Part | State | Evidence |
|---|---|---|
| Specification, interface, clock and reset plan, pin plan, timing budgets, review table | written | `doc/` |
| Protocol models of the link rules and the track-store pipeline | 3 passed (15.4 M, 16 k and 840 k states) | `make model` on 1482b2e, `doc/protocol_models.rst` |
| fp36 bit-exact model and unit models | 22 tests pass | `python3 -m tests.arith.run` |
| Float64 reference, trajectories, schedule model | 9 tests pass, schedule model within 5 % on 10 of 10 | `runs/update-threshold-1` (float64.txt) |
| Bit-exact engine model | 25 tests pass, within 5 % of float64 on 9 of 10 | `runs/update-threshold-1` |
| Anchor-relative covariance | 0.5 mm off float64 after 1 km, against 1.37 m for absolute positions | `runs/precision-1.rst` |
| Link RX and TX, dispatcher, control domain | RTL, 71 cases pass | `make tb-link`, `make tb-ctrl` |
| HyperRAM controller, log writer, dump | RTL, 1,200 checks pass | `make tb-hram` |
| fp36 primitives | RTL, 400,000 vectors pass, 20,000 through the synthesized adder and reciprocal | `make tb-fp36`, `make tb-fp36-netlist` |
| QR Givens array, 10 lanes | RTL, 74,512 checks pass, also at 11, 12 and 14 lanes | `make tb-qr`, `LANES=n tb/qr_array/run.sh` |
| Covariance unit, 6 lanes, column map σ, `update_dmin` port | RTL, 105,926 checks pass | `make tb-cov`, `runs/cov-area-3`, `runs/cov-timing-1` |
| Null-space projection | RTL, 12 cases pass | `make tb-proj` |
| Track store, 256 slots | RTL, 72 cases pass | `make tb-track` |
| Track engine (triangulation and builder rows), two instances | RTL, 51 cases pass | `make tb-eng` |
| IMU propagation | RTL, 32 cases pass, 5 known misses within their ceilings | `make tb-imu` |
| Core log-record source | RTL, 12 cases pass | `make tb-core-log` |
| Filter core with frame sequencer, bit-exact against the model | RTL, 5 cases and a core reset bench of 7, and 17 in `tb-core-cases`: 8 review cases, 5 placed in a sync output stream and 4 random start states | `make tb-core`, `make tb-core-cases`, `runs/reset-state-1` |
| Top level with the core connected, bit-exact poses, announcements and snapshots | RTL, 82 cases pass, 11 of them design review cases, and 130 checks of the common blocks | `make tb-top`, `make tb-common`, `runs/crossing-notice-1` |
| Synchronizer inputs, each straight from a flip-flop, pin, constant or PLL lock | 42 synchronizers, 401 input bits | `make sync-inputs` |
| Whole-design synthesis and packing | fits: 69,201 logic cells and 66,750 LUT4 of 83,640, 62,386 flip-flops, 203 of 208 block RAMs, 100 of 156 multipliers | `make test` on 3fb11cb, `runs/synth-whole-5` (73ab204) |
| Units out of context with the current recipe | see below | `runs/ooc-grade8-4` (b91d68c), `runs/eng-timing-1` (c5fbf71), `runs/hram-timing-1` (ea711ec), `runs/track-timing-1` (2e35728), `runs/cov-area-3` (9b84aae), `runs/qr-timing-2` (73ab204) |
| Planted faults | 7 of 7 caught, 3 equivalent listed | `runs/mutants-2` |
| Place and route of the whole design | placed on 4 seeds with the static placer, routing does not converge | `runs/pnr-grade8-6` (73ab204), `runs/pnr-grade8-5` (e91d61e) |
| Place and route of the top level without the core | every clock met on 4 seeds, crossing check fails | `runs/pnr-grade8-2` (b56bb00) |

Accuracy of the bit-exact engine (position RMS ratio to the float64
reference, full trajectories), with every IMU sample taken through the
16-bit counts and scale words of the ROM and every pivot with a non-zero
d_k used in the update (`runs/update-threshold-1`, `make accuracy`):

| Trajectory | float64 RMS (m) | fp36 engine RMS (m) | Ratio | Within 5 % |
|---|---|---|---|---|
| walk | 0.2189 | 0.2214 | 1.011 | yes |
| head_turns | 0.1003 | 0.1003 | 1.000 | yes |
| standing | 0.0106 | 0.0108 | 1.026 | yes |
| fast_rotation | 0.1150 | 0.1153 | 1.003 | yes |
| crouch_stand | 0.0181 | 0.0178 | 0.979 | yes |
| stairs | 0.0388 | 0.0407 | 1.050 | no |
| slow_pan | 0.0089 | 0.0090 | 1.011 | yes |
| figure_eight | 0.0220 | 0.0220 | 0.998 | yes |
| glide | 0.5263 | 0.5276 | 1.003 | yes |
| mixed | 0.2437 | 0.2290 | 0.940 | yes |

A ratio below 1 counts as within 5 %. Nine of ten are within 5 %, which
meets the bar of nine. Stairs misses at 1.0504 (known issue 6). On the
full-load frames of figure_eight the three-product form took 0.203 % of the
pair cycles, against the 2 % in the frame budget.

Out-of-context timing on grade 8 with the committed synthesis recipe (no
wide LUTs, sync resets folded), from `runs/ooc-grade8-4` (b91d68c), seeds 1
to 3 where three are given. The rows of the covariance unit, the track
engine and the IMU unit are from `runs/ooc-reset-gating-1` (3fb11cb), the
core log's from `runs/snapshot-order-1` (seeds 1 to 4), the adder's rows
from `runs/fp36-area-1` (e6c733c), the QR array's from
`runs/qr-timing-2` (73ab204), the HyperRAM unit's from
`runs/hram-timing-1` (ea711ec) and the track store's from
`runs/track-timing-1` (2e35728). The rows of `runs/ooc-grade8-4` predate
the smaller adder, which the projection and the IMU unit contain.

| Unit | Logic cells | LUT4 | FF | EBR | MULT18X18D | Target MHz | Achieved MHz |
|---|---|---|---|---|---|---|---|
| link_rx | 1,002 | 940 | 609 | 2 | 0 | 133.00 | 148.72 |
| link_tx | 605 | 587 | 225 | 0 | 0 | 133.00 | 178.60 |
| msg_dispatch | 260 | 250 | 305 | 0 | 0 | 120.00 | 241.84 |
| control | 2,216 | 2,146 | 2,450 | 0 | 0 | 67.00 | 129.58 |
| hram | 1,871 | 1,737 | 896 | 3 | 0 | 133.00 | 154.54, 159.77, 151.68 |
| track_store | 2,905 | 2,863 | 1,490 | 29 | 0 | 120.00 | 133.83, 131.42, 137.49 |
| imu_prop | 2,993 | 2,899 | 2,123 | 6 | 4 | 120.00 | 121.01, 125.38, 126.50 |
| null_proj | 4,424 | 4,278 | 3,738 | 8 | 8 | 120.00 | 125.28, 123.75, 126.25 |
| track_engine | 2,988 | 2,914 | 2,510 | 13 | 4 | 120.00 | 120.03, 116.90, 129.70 (missed on 1) |
| core_log | 1,542 | 1,492 | 586 | 5 | 0 | 120.00 | 127.42, 120.05, 125.77, 123.29 |
| cov_unit | 15,080 | 14,510 | 12,865 | 69 | 24 | 120.00 | 101.18, 105.72, 103.20 (missed) |
| qr_array, 10 lanes | 24,775 | 23,777 | 26,132 | 40 | 48 | 120.00 | 123.44, 122.17, 118.55 (missed on 1) |
| fp36_add | 484 | 470 | 383 | 0 | 0 | 120.00 | 171.67, 167.45, 164.96 |
| fp36_sub | 486 | 472 | 383 | 0 | 0 | 120.00 | 166.86, 167.48, 162.97 |
| fp36_mul | 343 | 313 | 430 | 0 | 4 | 120.00 | 168.86 |
| fp36_rmul | 285 | 259 | 266 | 0 | 2 | 120.00 | 183.22 |
| fp36_recip | 1,079 | 961 | 2,272 | 0 | 0 | 120.00 | 203.33 |
| fp36_recip_iter | 189 | 175 | 178 | 0 | 0 | 120.00 | 159.01 |
| fp36_coef | 104 | 98 | 65 | 0 | 0 | 120.00 | 210.88 |

Every unit still runs above its own clock.

Full-load cycle counts measured in simulation of the units alone: QR array
at 10 lanes 1,495,429 cycles for 2,784 dense rows (16.62 ms at 90 MHz,
1,187,596 at 12 lanes), covariance update at m = 96 about 435,898 cycles
(4.84 ms), a 16-observation track in a track engine 11,904 cycles. Through
the connected core in real time, six full-load frames (96 tracks of 16
observations, batches 10 ms after their frame events) applied their updates
27.07 to 31.39 ms after the frame event, within the 33.3 ms deadline, with
the QR array taking 12.48 to 16.83 ms for 2,784 rows and the worst pose 371
cycles against the 400 of its budget (`runs/full-load-3`, 73ab204, and the
same figures in `runs/full-load-4`, 3fb11cb). With 12
lanes and the earlier QR and covariance units the same frames took 24.81 to
27.96 ms (`runs/full-load-1`).

## Known issues

Every missed target, failing or waived test and part not yet built, with its
reason.

Missed targets

1. The QR array has 10 pair lanes instead of the plan's 12 (review row 22),
   because with 12 the filter needed 92,763 logic cells of 83,640
   (`runs/synth-whole-1`). The worst full-load frame now lands 31.39 ms after
   its frame event, 1.9 ms inside the deadline, against 27.96 ms with 12
   lanes (`runs/full-load-4`, `runs/full-load-1`). The design packs to 82.7 %
   of the logic cells and 97.6 % of the block RAMs (`make test` on 3fb11cb).
2. The whole design does not route, after three different attempts. The
   static placer found no legal placement while the sync resets stayed on
   the flip-flops (`runs/pnr-grade8-3`). With the resets folded into the
   LUTs, HeAP placed the design and router2 did not converge, the overused
   wires falling to 74,965 at best and then rising on every seed
   (`runs/pnr-grade8-4`, cca92a1). The static placer leaves 11 % less wire,
   and on its placement router2 came down to 42,088 overused wires at best
   (seed 4), then rose again on every seed (`runs/pnr-grade8-5`, e91d61e,
   83.7 % of the logic cells), and the netlist at 82.5 % did the same
   (43,260 at best, `runs/pnr-grade8-6`, 73ab204). router1 on the
   placement of e91d61e, seed 2, left 245,337 of 319,056 arcs unrouted
   after 47 minutes, a count flat for its last 27.
   A probe netlist with one projection and track engine path deleted, at
   75 % of the logic cells, stalled at 16,089 overused wires with router2
   and at 41,308 unrouted arcs with router1. There the covariance unit's
   nets hold 55 % of the remaining overuse against 31 % of the wire length,
   spread over the memory crossbars between its six lanes and its workspace
   and bank blocks, and the overuse is densest in the tile rows beside the
   block RAM rows, of whose 208 blocks the design uses 203 against the
   plan's 130. The placer's estimate of the core clock is about 50 MHz
   against 90. The covariance unit's memory organisation must change, the
   block RAM use come down and the design shrink further (82.7 % now,
   `make test` on 3fb11cb) before it can route. Until then no clock of the
   whole design and no crossing of the core has been checked by a tool, and
   the release runs that need a bitstream cannot run.
3. Covariance unit out-of-context frequency: 101.18, 105.72 and 103.20 MHz
   on seeds 1 to 3 against the 120 MHz target (`runs/ooc-reset-gating-1`,
   3fb11cb; 111.32, 97.30 and 105.33 on 3da52cc, 108.25, 113.38 and 110.86
   in `runs/cov-area-3`), limited by its sequencer. The worst paths have 6 to 8 ns of routing in 9 to 10
   ns, and 29 sequencer register groups are nine LUT levels deep. Replacing
   the loop-end compares by registers and making the phase one-hot left
   them nine levels deep in trial netlists, so the sequencer must decode
   each step a cycle ahead, which has not been tried. Seeds of one netlist
   differ by up to 17 MHz. The track engine also misses on one seed of three
   (116.90 MHz on 3fb11cb, 119.22 on 3da52cc), on its microcode block RAM's
   path into its own address.
4. QR array out-of-context frequency at 10 lanes: 123.44, 122.17 and 118.55
   MHz on seeds 1 to 3 against 120 (`runs/qr-timing-2`). Seed 3 misses only
   on the factor read port (8.44 ns, 4.26 ns of it the block RAM's output
   delay), whose two-cycle latency the port fixes. The next endpoints, at
   about 123 MHz, are the rounding stage of `fp36_rmul`.
5. IMU pose latency: five testbench cases exceed the 400-cycle budget of the
   pose latency (419 to 817 cycles), when a sample arrives just behind a
   frame event or during a correction's injection. They are listed in
   `tb/known_misses.tsv`, each with its figure as a ceiling, and `make tb-imu`
   reports them as known misses and fails when one exceeds its ceiling. In
   the core a sample can also wait up to 18 cycles while the sequencer reads
   the IMU state for a snapshot after a correction, which `tb-imu` (the unit
   alone) does not show, so the sample behind a correction can take about
   828 cycles there. The whole pose path still stays far inside the 200 µs
   requirement.
6. Accuracy: the bit-exact engine misses 5 % on stairs at 1.0504
   (`runs/update-threshold-1`), the one miss that the bar of nine allows.
   The float64 schedule model gives 1.028 there, so about 2 % belongs to
   the engine's own fold and rounding, which has not been taken apart.
   Under count-level noise of the samples stairs stays between 1.031 and
   1.050.
7. Block RAM per unit exceeds the requirements' estimates, because block
   RAMs now hold most delay lines and small stores: the QR array takes 40
   (24 in the estimate), the covariance unit 69 (56), each projection unit 8
   (4), the track store 29 and each track engine 13 (the ROM's 560 words
   take four blocks).
Parts not built or not run

8. Grade 7, the 75 MHz core and the 280-track store at grade 7 have not been
    run. The 280-slot store has been simulated and linted, not synthesized. With the cycles of the grade 8 full-load run, 75 MHz would land the
    worst update 35.7 ms after its frame event, 2.4 ms late, and the plan's
    widening to 14 QR lanes would add about 11,000 logic cells and 16 block
    RAMs, more than the 8,600 and 5 that the device has left (specification,
    frame budget).
9. The release runs: the full-load frames run through the core
    (`tb-core-full`, `runs/full-load-1` to `runs/full-load-4`) at 90 MHz
    only, not at 75 MHz and not through the link and control domain. The netlist smoke test, line
    coverage of 90 % and the four-state run of the whole design are not
    built.
10. At the top level `full_load_frame` is not run, because a full-load
    frame takes about 2.5 M core cycles. It runs at the core's ports in
    `tb-core-full`. The top-level batch cases are scaled to 1 ms frames, and
    in `batches_0p5ms_apart` the frame period between the two batches is
    shortened to 0.875 ms so that the second batch still follows its strobe.
    The ports cannot show whether a finished-track buffer still holds unread
    tracks, so that case checks arrival order and that both batches are
    applied. The slot-120 (sixteen observations) and stale-slot parts of the
    core's `generation_wrap` case are not in the top-level case.
11. `make pnr` of the top level without the core (`runs/pnr-grade8-2`) failed
    its crossing check on seventeen listed crossings that matched no routed
    path. nextpnr does not time the 200 MHz DDR gearing, so its budget in
    `doc/timing_budget.rst` is not checked by a tool.
12. The HyperRAM status outputs (initialized, calibration result, dropped
    records, dump open) reach no register, and their unused-signal warnings
    are waived in `flow/lint.vlt`.
13. Two counters that the documents name have no register: the track
    store's cut tracks and its observations beyond the sixteenth. Tracks that
    the triangulation rejects are not counted in a register either.
14. The floorplan, which the requirements list in the hand-off and against
    which the grade 7 image reports its moved regions, is not built, because
    the whole design does not route (item 2).

Deviations and weaknesses

15. Full load every frame (96 finished tracks of 16 observations) needs
    96 × 16 = 1,536 active tracks, while the requirements allow 256. The model
    trajectories slow_pan and figure_eight therefore use 1,536 slots; the
    engine and its store keep 256.
16. The edge-clock assignment is the mirror of the plan: RX on edge clock 0 of
    bank 6 with CLKDIV_L0, TX data on edge clock 1 of bank 7 with CLKDIV_L1
    (review row 10). It depends on instance name order in `link_phy_tx`.
17. A core reset waits a fixed 20.48 µs after its response instead of until
    TX has taken the response (review row 18). A tx side blocked longer loses
    the response, and the host must repeat the tag.
18. The HyperRAM read-delay calibration runs only after a reset, so it does
    not follow temperature, and the device timing in the model is assumed.
19. The HyperRAM and common-block testbenches (`tb-hram`, `tb-common`), the
    IMU microcode check and the track engine's generator check were written by
    the authors of their RTL. The iterative reciprocal has no testbench of its
    own in CI: its author compared it with the pipelined one on every 27-bit
    fraction outside the repository, and `tb-eng` checks it inside the
    engines. All other unit testbenches were written from the documents by
    someone else.
20. The link-rules Murphi model runs in two configurations to stay under five
    minutes, so a register request queued behind a batch is not checked, and
    no model has a liveness check. The track store's free-frame walk is not
    modelled.
21. The float64 study of the pivot order (`runs/pivot-order-1`) still shows
    deviations of 10 % and more on about one frame in ten of the mixed
    trajectory and on start-up frames, where more than the three rotation
    directions are nearly unobservable. That study ran with the earlier
    pivot threshold of 1e-3.
22. Multi-bit Gray sampling across clocks is not simulated with delays. It
    rests on the routed-delay bounds of the crossing list.
23. The QR array's read-after-write guard between rows is not exercised by
    any test, and its `row_error` check is covered only by a scratch
    testbench outside the repository.
24. Several block RAMs are mapped without read-during-write logic: the
    covariance unit's banks, workspace and g, W and pivot stores, the QR
    lanes' delay blocks, and the log slots of the core log. That their
    schedules never read a word in the cycle it is written is argued in the
    units' documents and supported by their testbenches and the full-load
    runs, not proven, and `tb-cov` does not exercise the write-to-read
    margins. The track store's slot table does forward the word written in
    the same cycle; its testbench makes such a read unknown only under Icarus.
25. The engine starts from a fixed rest state (identity orientation, zero
    velocity, position and biases, the diagonal of the trajectories' initial
    sigmas). There is no gravity alignment and no message to set the start.
26. The core judges a batch missed when it is not on the batch stream at the
    next frame event; a batch still inside the RX message FIFO at that moment
    is missed, which the interface specification does not allow for.
27. The live range assumes consecutive frame ids, so a lost frame event
    leaves a gap that the track store treats as live.
28. In the full-load runs the QR array's time for the same 2,784 rows fell
    from 16.83 ms in the first frame to 12.47 ms in the sixth at 10 lanes
    (13.42 to 10.24 ms at 12), which was not looked into.
29. The core model of the testbenches stops on a rank-deficient track and on
    a rejected update, so `TRACKS_REJECTED` and `UPDATES_REJECTED` are not
    checked, and the cut-slot clearing is checked only by `tb-core-cases`'
    own model.
30. The committed QR testbench cannot run a 2,784-row frame (it holds 65,536
    row words and times out a frame at 500,000 cycles), so the array's
    full-load cycle counts in `doc/units/qr_array.rst` come from a copy with
    both limits raised, which is not in the repository. `tb-core-full` runs
    full-load frames through the array.
31. The track engines rely on their microcode generator never placing a pose
    field on operands a and c, whose address path no longer reaches the pose
    memory. The generator refuses such a program, and no test plants one.
32. The fp36 adder (`runs/fp36-area-1`) makes the last shift steps through the
    inputs of its carry chains, which rests on the Yosys and nextpnr model of
    the CCU2C and has not been tried on a device. Its equivalence with the
    earlier adder was proven with ABC outside the repository; in CI only
    `tb-fp36` and `tb-fp36-netlist` check it.
33. The track engine's timing fix relies on Yosys keeping the wires marked
    `keep` in its sequencer, and no flow check guards that.
34. The covariance unit's copy streams share the lane paths and rest on three
    schedule rules (no serial write beside a lane write, no serial read
    beside a valid lane read, no buffer-block lane read beside a mover read).
    The RTL stops a simulation on a breach, but nothing checks them in the
    netlist or proves them.
35. The reset folding of the synthesis recipe is checked by its count in
    `make pack`, not by an equivalence check of the netlist. The testbenches
    run on the RTL, except `tb-fp36-netlist`.
36. The HyperRAM unit's and the track store's timing changes
    (`runs/hram-timing-1`, `runs/track-timing-1`) were compared cycle by cycle
    with the RTL before them on random traffic by testbenches outside the
    repository. In CI only `tb-hram`, `tb-track` and the core and top-level
    testbenches check them. The track store's pending-bit lookup for a new
    observation takes its select from the `obs_slot` port, which the
    out-of-context runs do not time.
37. A lone reset is announced to the far sides of its crossings 8 control
    cycles ahead (`runs/crossing-notice-1`), but a far side whose clock has
    stopped cannot see the notice. If the host clock pauses for less than
    the 64-cycle loss limit across a core reset's lead and returns during the
    reset, `link_rx` can write at its first two rx edges while the core is
    in reset, and the flush drops those words. The notice synchronizers have
    no routed delays yet. `tb-hram` resets neither tx alone nor the core
    with records waiting on the hram side, and its random rates run faster
    than their names (`$random % 100` can be negative).
38. A frame report that waits behind a busy frame announcement
    (`announce_busy`) still holds the samples behind it while the frame FIFO
    stays full. The sequencer's re-arm of a close request by a frame event
    (`open_valid && !open_started && !open_available`) is blocked while the
    open frame is being closed, but no test reaches that case, which is
    believed unreachable from the core's ports and not proven.
39. `random_start` in `tb-core-cases` runs four seeds of random flop and
    memory contents, and which seed meets which fault moves with every RTL
    change. No four-state run of the core is made. The added `rst` gating of
    the write ports was seen only in the whole-design synthesis, not out of
    context (69,201 logic cells with it, `make test` on 3fb11cb).
40. The top-level cut-batch cases no longer reach the double count of
    `BATCHES_MISSED` that they once showed, because the loss of the host
    clock now cuts the batch before the outage's strobe. The core-level case
    `batch_held_over_two_frames` shows it.
41. The IMU scale words (±2000 °/s and ±16 g) are written in two places,
    the generator's defaults and `model/imu.py`, and only
    `tests/engine/test_imu_counts.py` ties them, by checking that the
    model's words equal the ROM's. An IMU set to another full scale needs a
    new ROM image.
42. The ceilings of the five `tb-imu` latency misses were set on seed 1,
    which `make test` runs. On seeds 2 to 5 every word check passes, but
    `sample_during_correction_100` (438 to 445 cycles) and
    `sample_during_correction_300` (426 to 428) lie above their ceilings of
    431 and 419, because the random stalls of those seeds lengthen the
    injection that the sample waits for.
