
# ORFS, its platform and its programs; {NAME} is the value of make variable NAME
ORFS = ["{FLOW_HOME}/Makefile", "{FLOW_HOME}/scripts", "{FLOW_HOME}/util", "{FLOW_HOME}/platforms/asap7"]
PROGRAMS = ["openroad", "yosys", "klayout"]

# what every stage of a level reads; each stage adds the scripts that its configuration names,
# and flow/stage.py the Tcl files that they source
PART = ["flow/gsdf_part/config.mk", "constraints/gsdf_part_func.sdc"] + ORFS
TOP = ["flow/gsdf_top/config.mk", "constraints/gsdf_top_func.sdc"] + ORFS



def orfs_stage(name, follows, inputs, level, files):
    if level == "part":
        folder, makefile, variables = "{PART_RESULTS}", "Makefile", ["ORFS_PART", "PART_WORK"]
    else:
        folder, makefile, variables = "{TOP_RESULTS}", "flow/gsdf_top/top.mk", ["TOP_ORFS", "TOP_BUILD"]
    return {"name": name, "run": [name], "follows": follows, "inputs": inputs, "rules": [f"{makefile} {name}"],
            "variables": variables, "programs": PROGRAMS,
            "outputs": [file if file.startswith("{") else f"{folder}/{file}" for file in files.split()]}


# the files that ORFS's rules name, in the order in which they are made
SYNTH = "clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc"
FLOORPLAN = "2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
  2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc"
PLACE = "3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb \
  3_place.odb 3_place.sdc"
CTS = "4_1_cts.odb 4_cts.odb 4_cts.sdc"
ROUTE = "5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc"
GRT = "5_1_grt.odb 5_1_grt.sdc"
DRT = "5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc"
FINISH = "6_1_fill.odb 6_1_fill.sdc 6_final.sdc {PART_WORK}/logs/asap7/gsdf_part/base/6_report.log \
  6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds"

# the budget view that the top's ECO times the partitions by, and the scripts it sources
BUDGET_VIEW = [f"flow/measure/{name}.tcl" for name in ["budget_view", "common", "budgets", "flat_load", "annotation"]]
BUDGET_VIEW_VARIABLES = [f"MEASURE_{name}" for name in ["DIR", "WORK", "PART_SDC", "BUDGETS", "LIBERTY_COPIES",
                         "PART_NETLIST", "PART_SPEF", "LIB_DIR", "SRAM_LIBS", "STA_RUN", "TIMEOUT", "THREADS"]]

# stages and checks in order: an entry with outputs is a stage, redone when its inputs change;
# every other entry runs each time
STAGES = [
    {"name": "vectors", "run": ["vectors"]},

    # the partition
    orfs_stage("part-synth", None, PART + ["rtl/part/*.v", "rtl/common/*.v"], "part", SYNTH),
    orfs_stage("part-floorplan", "part-synth", PART + ["flow/gsdf_part/pins.tcl", "flow/gsdf_part/macros.tcl",
               "flow/gsdf_part/pdn.tcl", "flow/common/scan_swap.tcl"], "part", FLOORPLAN),
    orfs_stage("part-place", "part-floorplan", PART + ["flow/common/scan_stitch.tcl",
               "flow/common/post_place.tcl"], "part", PLACE),
    orfs_stage("part-cts", "part-place", PART + ["flow/common/pre_cts.tcl", "flow/common/post_cts.tcl"],
               "part", CTS),
    orfs_stage("part-route", "part-cts", PART + ["flow/common/post_grt.tcl"], "part", ROUTE),
    orfs_stage("part-final", "part-route", PART, "part", FINISH),
    {"name": "signoff-part", "run": ["signoff-part"], "needs": ["part-final"]},
    {"name": "part-pictures", "run": ["part-pictures"], "needs": ["part-final"]},
    {"name": "part-report", "run": ["part-report"], "needs": ["part-final"]},

    # the partition's views at the top: LEF, Liberty at three corners and the layout
    {"name": "top-abstract", "run": ["top-abstract"], "follows": "part-final",
     "inputs": ["flow/gsdf_top/abstract.tcl", "constraints/gsdf_part_func.sdc",
                "{FLOW_HOME}/platforms/asap7"],
     "rules": ["flow/gsdf_top/top.mk top-abstract"],
     "variables": ["TOP_PART_ODB", "TOP_PART_SDC", "TOP_PART_PIN_SLEW", "TOP_THREADS", "TOP_OPENROAD"],
     "programs": ["openroad"],
     "outputs": [f"{{TOP_ABSTRACT_DIR}}/{file}" for file in ["gsdf_part.lef", "gsdf_part_slow.lib",
                 "gsdf_part_typ.lib", "gsdf_part_fast.lib", "gsdf_part_slow.sdc", "gsdf_part_typ.sdc",
                 "gsdf_part_fast.sdc", "gsdf_part.gds"]]},

    # the top
    orfs_stage("top-synth", "top-abstract", TOP + ["rtl/top/*.v", "rtl/common/*.v", "flow/gsdf_top/synth_keep.tcl"], "top", SYNTH),
    orfs_stage("top-floorplan", "top-synth", TOP + ["flow/gsdf_top/floorplan.tcl", "flow/gsdf_top/pdn.tcl",
               "flow/gsdf_top/stations.tcl", "flow/gsdf_top/scan_swap.tcl"], "top", FLOORPLAN),
    orfs_stage("top-place", "top-floorplan", TOP + ["flow/gsdf_top/global_place.tcl",
               "flow/gsdf_top/pre_resize.tcl", "flow/gsdf_top/place_repair.tcl"], "top", PLACE),
    orfs_stage("top-cts", "top-place", TOP + ["flow/gsdf_top/pre_cts.tcl", "flow/gsdf_top/post_cts.tcl"],
               "top", CTS),
    orfs_stage("top-grt", "top-cts", TOP + ["flow/gsdf_top/global_route.tcl", "flow/gsdf_top/post_grt.tcl",
               "flow/gsdf_top/balance.tcl", "flow/gsdf_top/scan_enable.tcl", "constraints/gsdf_top_shift.sdc"],
               "top", GRT),
    orfs_stage("top-route", "top-grt", TOP + ["flow/gsdf_top/route_keepout.tcl"], "top", DRT),

    # the timing ECO on the routed top, by flow/eco, whose database the final stage finishes
    {"name": "top-eco", "run": ["top-eco"], "follows": "top-route",
     "inputs": TOP + ["flow/eco/eco.mk", "flow/eco/eco.tcl", "constraints/gsdf_part_func.sdc",
                      "flow/measure/partition_budgets.tsv"] + BUDGET_VIEW,
     "rules": ["flow/gsdf_top/top.mk top-eco", "flow/measure/measure.mk measure-budget-view"],
     "variables": ["TOP_ORFS", "ECO_*", "TOP_ECO_*"] + BUDGET_VIEW_VARIABLES,
     "programs": PROGRAMS + ["sta"], "outputs": ["{TOP_ECO_OUT}/eco.odb", "{TOP_ECO_OUT}/eco.v",
                                       "{TOP_ECO_RESULTS}/5_route.sdc", "{TOP_ECO_RESULTS}/5_route.odb"]},

    # the budget round on the ECO's result (flow/eco/budget.tcl), with the ECO's own sessions before
    # and after it and the flat check's port figures, whose database the final stage finishes
    {"name": "top-budget", "run": ["top-budget"], "follows": "top-eco",
     "inputs": TOP + ["flow/eco/budget.tcl", "flow/eco/eco.tcl", "flow/measure/flat_timing.tcl",
                      "constraints/gsdf_part_func.sdc", "flow/measure/partition_budgets.tsv"] + BUDGET_VIEW,
     "rules": ["flow/gsdf_top/top.mk top-budget", "flow/measure/measure.mk $(MEASURE_FLAT_SESSIONS)"],
     "variables": ["TOP_ORFS", "TOP_BUDGET_*", "TOP_ECO_*"] + BUDGET_VIEW_VARIABLES,
     "programs": PROGRAMS + ["sta"], "outputs": ["{TOP_BUDGET_OUT}/eco.odb", "{TOP_BUDGET_OUT}/eco.v",
                                       "{TOP_BUDGET_RESULTS}/5_route.sdc", "{TOP_BUDGET_RESULTS}/5_route.odb"]},

    # the final views by the links that top-final makes, whichever flow variant holds them
    {"name": "top-final", "run": ["top-final"], "follows": "top-budget",
     "inputs": TOP + ["flow/gsdf_top/pre_final_report.tcl"],
     "rules": ["flow/gsdf_top/top.mk top-final"], "variables": ["TOP_ORFS", "TOP_BUILD", "TOP_PART_GDS"],
     "programs": PROGRAMS,
     "outputs": [f"{{TOP_BUILD}}/final.{kind}" for kind in ["odb", "gds", "v", "spef"]]},
    # the timing excerpt and the pictures of the final top
    {"name": "top-report", "run": ["top-report", "TOP_STAGE=6_final"], "needs": ["top-final"]},
    {"name": "top-images", "run": ["top-images"], "needs": ["top-final"]},
    {"name": "signoff-top", "run": ["signoff-top"], "needs": ["top-final"]},
    {"name": "gatesim-figures", "run": ["gatesim-figures"], "needs": ["top-final"]},

    # the project's own checks
    {"name": "part-scan-flush", "run": ["part-scan-flush"], "needs": ["part-final"]},
    {"name": "top-scan-flush", "run": ["top-scan-flush"], "needs": ["top-final"]},
    {"name": "scan-flush-broken", "run": ["scan-flush-broken"], "needs": ["part-final"]},
    {"name": "fourstate-rtl", "run": ["fourstate-rtl"]},
    {"name": "counter-proof", "run": ["counter-proof"]},
    {"name": "counter-proof-selftest", "run": ["counter-proof-selftest"]},
    {"name": "fourstate-netlist", "run": ["fourstate-netlist"], "needs": ["part-final", "top-final"]},
    {"name": "fourstate-selftest", "run": ["fourstate-selftest"], "needs": ["part-final"]},
    {"name": "measures", "run": ["measures"], "needs": ["part-final", "top-final"]},
    {"name": "measure-selftest", "run": ["measure-selftest"], "needs": ["part-final", "top-final"]},
    {"name": "measure-scan-enable-selftest", "run": ["measure-scan-enable-selftest"],
     "needs": ["part-final", "top-final"]},
    {"name": "bus-plan", "run": ["bus-plan"], "needs": ["top-final"]},
    {"name": "views", "run": ["views"], "needs": ["part-final", "top-final", "top-abstract"]},
    {"name": "views-selftest", "run": ["views-selftest"], "needs": ["top-final"]},
    {"name": "stage-selftest", "run": ["stage-selftest"]},
]
