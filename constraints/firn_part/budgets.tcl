# firn_part port budgets, derived from the top's
# part.sdc applies them, and scripts/budgets.tcl writes the sign-off's port
# entries from them (signoff/firn_part.budgets.toml). Plain Tcl only,
# because synthesis reads this file inside its SDC.

# Every budget counts from the mean clock arrival at the partition's
# registers, and gives the outside's share as the least and greatest input
# or output delay. Times are in ps, shares in percent of the period.

# event inputs, outer edge
# The top budgets its event inputs 0 to 250 ps from its own mean arrival,
# and its tree balances both branches of every partition to that mean within
# 20 ps. The partition keeps the full 250 ps for setup and closes hold
# against an event that comes 20 ps early. Flat timing at the top checks the
# arrival that this assumes.

# inner edge
# Inner-edge signals run from a register on one side of the boundary to a
# register on the other, 40% outside and 60% inside: the spine's registers
# stand beside the partition, so 266 ps covers a clock-to-output and the
# short wire across the channel, while the partition has 400 ps between its
# pin and its register. drain_ready comes from the spine's first skid
# register straight into the lane's pop logic, so the outside keeps 25%.
# apply_ready leaves the partition's input register straight into the
# spine's sender logic, so the outside gets 75%. clk_req feeds the enable
# of the partition's clock gate at the spine centre, up to a row and a half
# away and clocked ahead of the leaves, so the outside keeps 60%.

# group          direction  clock           unit  least  greatest  ports
set port_budgets {
  events         input      clk_core        ps    -20    250       {evt_valid evt_id* evt_len*}
  reset          input      clk_core_gated  %     0      40        rst_n
  drain          output     clk_core_gated  %     0      40        {drain_valid* drain_data*}
  drain_ready    input      clk_core_gated  %     0      25        drain_ready*
  apply          input      clk_core_gated  %     0      40        {apply_valid apply_index* apply_pkts* apply_bytes* apply_epoch*}
  apply_ready    output     clk_core_gated  %     0      75        apply_ready
  apply_done     output     clk_core_gated  %     0      40        apply_done
  epoch_open     input      clk_core_gated  %     0      40        {epoch_open epoch_id*}
  epoch_state    output     clk_core_gated  %     0      40        {swept_epoch* dirty}
  clock_request  output     clk_core        %     0      60        clk_req
  read_request   input      clk_core_gated  %     0      40        {rd_req rd_addr*}
  read_data      output     clk_core_gated  %     0      40        {rd_valid rd_data*}
  bist_start     input      clk_core_gated  %     0      40        bist_start
  bist_result    output     clk_core_gated  %     0      40        {bist_done bist_fail*}
  scan_in        input      clk_core_gated  %     0      40        test_scan_in*
  scan_out       output     clk_core_gated  %     0      40        test_scan_out*
}
