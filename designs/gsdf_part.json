{
  "top": "gsdf_part",
  "files": ["rtl/part/gsdf_part.v", "rtl/part/gsdf_part_xform.v", "rtl/part/gsdf_part_locate.v",
            "rtl/part/gsdf_part_window.v", "rtl/part/gsdf_part_bank.v", "rtl/part/gsdf_part_interp.v",
            "rtl/part/gsdf_part_hinge.v", "rtl/part/gsdf_part_accum.v", "rtl/part/gsdf_mul.v",
            "rtl/common/gsdf_sram_256x64.v", "rtl/common/gsdf_icg.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gsdf_part_tb",
    "files": ["tb/gsdf_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=random", "+test=field", "+test=extremes", "+test=miss", "+test=oneword",
                 "+test=full", "+test=refill", "+test=reset", "+test=wrot", "+test=gaps",
                 "+test=order", "+test=pose"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gsdf.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gsdf_part/config.mk", "sdc": ["constraints/gsdf_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
