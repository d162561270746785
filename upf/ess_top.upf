# Heaven-ESS power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_S
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_S
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_S -ports VDD_S
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_S -function {power VDD_S} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3} -supply {primary SS_VDD_S}

# Isolation of the lane outputs
# The clamps are already in the RTL: ess_top holds one AND gate per lane output bit, on VDD,
# in g_lane_clamp[k].u_clamp, enabled by !isolate. Name them so that no cell is inserted.
set lane_outputs {amp_data tbl_ack tbl_err tbl_rdata tbl_bound_err tbl_parity_err
                  bist_busy bist_done bist_fail scan_out}
set lane_clamps {}
foreach lane {0 1 2 3} {
    foreach port $lane_outputs {
        lappend lane_clamps [list "g_lane_clamp\[$lane\]/u_clamp" u_lane$lane/$port]
    }
}

set_isolation ISO_LANE -domain PD_LANE \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set SS_VDD \
    -isolation_signal isolate \
    -isolation_sense high \
    -location parent \
    -instance $lane_clamps

# Power states: shaped with both supplies on, bypass with VDD_S off
add_power_state SS_VDD \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_VDD_S \
    -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF}} -simstate CORRUPT}

add_power_state PD_TOP \
    -state shaped {-logic_expr {SS_VDD == ON && SS_VDD_S == ON}} \
    -state bypass {-logic_expr {SS_VDD == ON && SS_VDD_S == OFF}}
