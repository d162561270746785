# Registers whose logic release 1.2 changes, by name without the type suffix
# A name matches with or without its bit index; '!' leaves a match out.

u_control.u_power_seq.*

u_control.u_bist_arbiter.*
!u_control.u_bist_arbiter.u_tap_sync.*

u_control.u_reg_core.state
u_control.u_reg_core.core_ack
u_control.u_reg_core.core_active
u_control.u_reg_core.core_lost
u_control.u_reg_core.pending
u_control.u_reg_core.table_err
u_control.u_reg_core.commit_after
u_control.u_reg_core.step_after
u_control.u_reg_core.table_read
u_control.u_reg_core.core_err
u_control.u_reg_core.core_rdata
u_control.u_reg_core.tbl_req
u_control.u_reg_core.tbl_op
u_control.u_reg_core.mode_shaped
u_control.u_reg_core.power_on
u_control.u_reg_core.tbl_open
u_control.u_reg_core.status
u_control.u_reg_core.ramp_limit
u_control.u_reg_core.discharge_limit
u_control.u_reg_core.window_addr
