// Tracker notch step comparison
module tracker_notch_step (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [3:0]  gate,
  input logic [2:0]  alpha_shift,
  input logic [2:0]  beta_shift,
  input logic [2:0]  miss_limit,
  input logic [3:0]  notch_guard,
  input logic        bin_accept,
  input logic [6:0]  bin_number,
  input logic        search_first,
  input logic        search_hot,
  input logic [6:0]  search_bin,
  input logic [15:0] search_pn,
  input logic        update,
  input logic        acquire,
  input logic        acquire_found,
  input logic [6:0]  acquire_bin,
  input logic        previous_valid,
  input logic [6:0]  previous_bin
);

  logic       claim [2];
  logic [7:0] history_byte [2];
  logic       active [2];
  logic [6:0] notch_centre [2];
  logic [7:0] notch_halfwidth [2];
  logic       active_before;

  tracker u_original (
    .clk (clk), .rst_n (rst_n), .clear (clear), .gate (gate), .alpha_shift (alpha_shift),
    .beta_shift (beta_shift), .miss_limit (miss_limit), .notch_guard (notch_guard), .bin_accept (bin_accept),
    .bin_number (bin_number), .search_first (search_first), .search_hot (search_hot), .search_bin (search_bin),
    .search_pn (search_pn), .claim (claim[0]), .update (update), .acquire (acquire),
    .acquire_found (acquire_found), .acquire_bin (acquire_bin), .previous_valid (previous_valid),
    .previous_bin (previous_bin), .history_byte (history_byte[0]), .active (active[0]),
    .notch_centre (notch_centre[0]), .notch_halfwidth (notch_halfwidth[0])
  );

  tracker_mutated u_mutated (
    .clk (clk), .rst_n (rst_n), .clear (clear), .gate (gate), .alpha_shift (alpha_shift),
    .beta_shift (beta_shift), .miss_limit (miss_limit), .notch_guard (notch_guard), .bin_accept (bin_accept),
    .bin_number (bin_number), .search_first (search_first), .search_hot (search_hot), .search_bin (search_bin),
    .search_pn (search_pn), .claim (claim[1]), .update (update), .acquire (acquire),
    .acquire_found (acquire_found), .acquire_bin (acquire_bin), .previous_valid (previous_valid),
    .previous_bin (previous_bin), .history_byte (history_byte[1]), .active (active[1]),
    .notch_centre (notch_centre[1]), .notch_halfwidth (notch_halfwidth[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_before <= 1'b0;
    end else begin
      active_before <= active[0];
    end
  end

  // Compare the notch only once the tracker has been active for a cycle. The scheduler reads a band's notches
  // from the slot start plus 385 cycles on, long after the tracker clock edge that sets active.
  always_comb begin
    assert (claim[0] == claim[1] && history_byte[0] == history_byte[1] && active[0] == active[1]);
    if (active[0] && active_before) begin
      assert (notch_centre[0] == notch_centre[1] && notch_halfwidth[0] == notch_halfwidth[1]);
    end
  end

endmodule
