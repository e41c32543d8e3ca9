{
  "top": "gsdf_top",
  "files": [
    "rtl/common/gsdf_icg.v",
    "rtl/common/gsdf_sram_256x256.v",
    "rtl/common/gsdf_sram_256x64.v",
    "rtl/common/gsdf_sram_64x256.v",
    "rtl/part/gsdf_mul.v",
    "rtl/part/gsdf_part.v",
    "rtl/part/gsdf_part_accum.v",
    "rtl/part/gsdf_part_bank.v",
    "rtl/part/gsdf_part_hinge.v",
    "rtl/part/gsdf_part_interp.v",
    "rtl/part/gsdf_part_locate.v",
    "rtl/part/gsdf_part_window.v",
    "rtl/part/gsdf_part_xform.v",
    "rtl/top/gsdf_cfg_station.v",
    "rtl/top/gsdf_csr.v",
    "rtl/top/gsdf_dispatch.v",
    "rtl/top/gsdf_op_bcast.v",
    "rtl/top/gsdf_pose_in.v",
    "rtl/top/gsdf_reduce.v",
    "rtl/top/gsdf_res_out.v",
    "rtl/top/gsdf_sph_tab.v",
    "rtl/top/gsdf_station.v",
    "rtl/top/gsdf_tile_fill.v",
    "rtl/top/gsdf_top.v",
    "rtl/top/gsdf_traj_pipe.v",
    "rtl/top/gsdf_win_bcast.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gsdf_top_tb",
    "files": [
      "tb/gsdf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=fill_stall",
      "+test=refill",
      "+test=poses",
      "+test=reset",
      "+test=miss",
      "+test=credits",
      "+test=stalls",
      "+test=thru",
      "+test=csr",
      "+test=clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gsdf.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64",
    "gsdf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gsdf_top/config.mk",
    "sdc": [
      "constraints/gsdf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
