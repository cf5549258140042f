{
 "top": "balsamroot",
 "files": [
  "build/eco/src/rtl/clock_mux.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/sync_cell.sv",
  "build/eco/src/rtl/error_map.sv",
  "build/eco/src/rtl/edge_table.sv",
  "build/eco/src/rtl/lane_receiver.sv",
  "build/eco/src/rtl/deskew.sv",
  "build/eco/src/rtl/write_path.sv",
  "build/eco/src/rtl/pattern_generator.sv",
  "build/eco/src/rtl/comparator.sv",
  "build/eco/src/rtl/edge_finder.sv",
  "build/eco/src/rtl/sequencer.sv",
  "build/eco/src/rtl/packet_port.sv",
  "build/eco/src/rtl/balsamroot.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_core",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck0",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck1",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck2",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck3",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck4",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck5",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck6",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck7",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck8",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck9",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck10",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck11",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck12",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck13",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck14",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck15",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck16",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck17",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck18",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "rck19",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "ck_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_phy_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "balsamroot_tb",
  "files": [
   "build/eco/src/tb/models/fakeram_256x128.sv",
   "build/eco/src/tb/models/fakeram7_64x256.sv",
   "build/eco/src/tb/balsamroot_tb_pkg.sv",
   "build/eco/src/tb/phy_model.sv",
   "build/eco/src/tb/controller_model.sv",
   "build/eco/src/tb/packet_driver.sv",
   "build/eco/src/tb/read_scoreboard.sv",
   "build/eco/src/tb/write_scoreboard.sv",
   "build/eco/src/tb/command_checker.sv",
   "build/eco/src/tb/reset_checker.sv",
   "build/eco/src/tb/clock_checker.sv",
   "build/eco/src/tb/balsamroot_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=spread",
   "+test=stalls",
   "+test=resets",
   "+test=phases",
   "+test=powerup +reset=both +verilator+rand+reset+2 +verilator+seed+3",
   "+test=powerup +reset=core +verilator+rand+reset+2 +verilator+seed+5",
   "+test=sweep",
   "+test=saturate",
   "+test=faults",
   "+test=commands",
   "+test=scan"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/balsamroot_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_read_bits_per_cycle",
  "claimed": 640
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
