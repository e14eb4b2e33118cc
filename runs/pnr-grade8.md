# Place and route at grade 8

Each run below is `make pnr GRADE=8 SEED=n` on the whole design (LFE5U-85F,
CABGA381, speed 8, `--placer static`, no allow-fail or allow-unconstrained
option). Figures are from nextpnr's final timing report of that run.

## Run 1, seed 1

The netlist came from the working tree between commits a096772 and 389f585,
with the IDFT engine and the link receiver still under development. The run
took 45 minutes on a machine loaded by unit simulations (load average 30 to
60).

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| core_clk | 125.0 | 98.6 | failed |
| link_sclk | 120.0 | 74.2 | failed |
| eth_tx_clk | 125.0 | 150.5 | met |
| rgmii_rxc | 125.0 | 162.9 | met |
| osc_50m (ctrl) | 50.0 | 112.3 | met |
| sram_domain_clk | 100.0 | 200.9 | met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 47,578 | 83,640 |
| TRELLIS_FF | 49,288 | 83,640 |
| TRELLIS_RAMW | 577 | 10,455 |
| DP16KD | 194 | 208 |
| MULT18X18D | 132 | 156 |
| TRELLIS_IO | 98 | 365 |

The core clock is limited inside the occasion store. Its stage-4 decision
runs through eleven logic levels from the stage-3 lane state to the write
target register, 10.1 ns in all.

```
clk-to-q  0.40  0.40 Source core.store.s3_lane_TRELLIS_FF_Q_2.Q
logic     0.18  4.87 Source core.store.s3_open_LUT4_B_Z_LUT4_Z_1.F
logic     0.19  5.56 Source core.store.close_reason_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
routing   1.41  8.04 Net core.store.close_now (75,24) -> (88,31)
logic     0.19  9.66 Source core.store.complete_now_L6MUX21_SD_Z_L6MUX21_Z_5_D1_PFUMX_Z_ALUT_LUT4_Z.OFX
setup     0.00 10.14 Source core.store.word_target_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.M
```

The link clock is limited by placement rather than logic. One LUT of lane 2's
emit logic was placed at (66,25), far from the lane at (16,72), and the two
routes to it and back cost 8.2 ns of a 13.5 ns path.

```
logic     0.33  5.11 Source link.g_lane[2].u_lane.emit_..._CCU2C_S0$CCU2_COMB0.F
routing   4.70  9.81 Net link.g_lane[2].u_lane.emit_..._CCU2C_A0_S1[4] (16,72) -> (66,25)
routing   3.48 13.48 Net link.g_lane[2].u_lane.emit_..._LUT4_C_Z (66,25) -> (28,59)
```

nextpnr 0.11 reports no hold analysis for the ECP5, so hold is unchecked.

![Placement of run 1](pnr-grade8-run1.png)

The picture colours each engine slice on its own, the store in olive, the
reducer, peak search, dispatcher and report builder in navy, the link in
brown and the Ethernet and control logic in grey.
