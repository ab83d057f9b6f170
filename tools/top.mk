# Tool settings of the top's layout flow
TOP_REPAIR_SETTINGS := tools/top_repair.tcl
