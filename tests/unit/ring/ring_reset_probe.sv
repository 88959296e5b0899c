// Ring node probe for clk reset sweeps

module ring_reset_probe (
  input  logic       clk,
  input  logic       reset,
  input  logic       ready,
  input  logic       request,
  input  logic       request_sync,
  input  logic [2:0] state,
  input  logic [2:0] unit_csr_valid,
  input  logic       watching
);

  logic [2:0] state_at_reset;
  logic [2:0] state_at_release;
  bit held_at_ready;
  int starts_held;
  int starts_during;
  int starts_fresh;
  realtime reset_begin_time;
  realtime reset_end_time;
  realtime request_rise_time;
  bit reset_seen;
  bit ready_seen;

  function automatic string state_name(input logic [2:0] code);
    case (code)
      3'd0: return "IDLE";
      3'd1: return "TAKE";
      3'd2: return "START";
      3'd3: return "WAIT";
      3'd4: return "RELEASE";
      3'd5: return "SEND_HEADER";
      3'd6: return "SEND_DATA";
      default: return "?";
    endcase
  endfunction

  // start each access clean
  always @(posedge watching) begin
    reset_seen = 1'b0;
    ready_seen = 1'b0;
    held_at_ready = 1'b0;
    starts_held = 0;
    starts_during = 0;
    starts_fresh = 0;
  end

  always @(posedge request) begin
    request_rise_time = $realtime;
  end

  always @(posedge reset) begin
    reset_begin_time = $realtime;
    state_at_reset = state;
    reset_seen = watching;
  end

  always @(negedge reset) begin
    reset_end_time = $realtime;
    state_at_release = state;
  end

  // Sort each unit access after the reset by when its request rose, so that
  // a request held across the reset and one raised during it are told apart
  // from a new one.
  always @(posedge clk) begin
    if (watching && reset_seen && !reset && ready && !ready_seen) begin
      ready_seen = 1'b1;
      held_at_ready = request_sync && request_rise_time < reset_begin_time;
    end
    if (watching && reset_seen && !reset && unit_csr_valid != '0) begin
      if (request_rise_time < reset_begin_time) begin
        starts_held++;
      end else if (request_rise_time < reset_end_time) begin
        starts_during++;
      end else begin
        starts_fresh++;
      end
    end
  end

endmodule
