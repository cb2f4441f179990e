#!/usr/bin/env python3
# Armyworm back-end stage runner

import os
import sys

import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stage  # noqa: E402


def orfs_stage_names(*names):
    path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(path) as handle:
        table = yaml.safe_load(handle)
    return [name for name, entry in table.items() if set(entry.get("stages") or []) & set(names)]


# Extend the stage table after placement
# The ORFS variable list ties resizing and detailed placement to 'place' and
# global routing to 'grt', so those names are hashed with the stages here.
SHARED = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES",
          "DONT_USE_CELLS", "FASTROUTE_TCL", "MACRO_HALO_UM", "ARMYWORM_SDC"]
stage.STAGES.extend(["cts", "route", "eco", "finish", "gds"])
stage.STEPS.update({
    "cts": ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc", "do-4_1_cts",
            "do-4_cts"],
    "route": ["do-5_1_grt", "do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    # The ECO runs as the stage's first check, with the flow's variables
    "eco": [],
    "finish": ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report"],
    "gds": ["do-gds"],
})
stage.RESULTS.update({
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "eco": ["5_route.odb"],
    "finish": ["6_final.odb", "6_final.def", "6_final.v"],
    "gds": ["6_final.gds"],
})
stage.LOGS.update({
    "cts": ["3_4_place_resized.log", "3_5_place_dp.log", "4_1_cts.log"],
    "route": ["5_1_grt.log", "5_2_route.log", "5_3_fillcell.log"],
    "eco": [],
    "finish": ["6_1_fill.log", "6_report.log"],
    "gds": [],
})
stage.EXTRA_VARIABLES.update({
    "cts": SHARED + orfs_stage_names("place") + ["SRAM_PIN_REACH_UM", "SLEW_MARGIN", "CAP_MARGIN"],
    "route": SHARED + orfs_stage_names("grt") + ["MAX_WIRE_UM", "SLEW_MARGIN", "CAP_MARGIN"],
    "eco": SHARED + orfs_stage_names("grt", "route") + ["SRAM_PIN_REACH_UM", "ECO_ROUND_LIMIT", "PORT_BUDGET_NS"],
    "finish": SHARED + orfs_stage_names("route", "final"),
    "gds": SHARED + orfs_stage_names("final") + ["GDS_FILES", "ADDITIONAL_GDS", "KLAYOUT_TECH_FILE",
                                                 "GDS_LAYER_MAP", "GDS_ALLOW_EMPTY"],
})

if __name__ == "__main__":
    stage.main()
