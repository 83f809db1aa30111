// the core reads the full mark through loaded_sync; an RTL that reads
// holding_loaded directly takes +define+DMS_LOADED_MARK=holding_loaded
`ifndef DMS_LOADED_MARK
`define DMS_LOADED_MARK loaded_sync
`endif

module dms_settings_checks (
  input logic clk,
  input logic rst_n,
  input logic fetch,
  input logic releasing,
  input logic request,
  input logic acknowledge_sync,
  input logic loaded,
  input logic [170:0] holding,
  input logic [170:0] staging,
  input logic frame_load,
  input logic frame_load_tag,
  input logic [170:0] settings0,
  input logic [170:0] settings1
);

  // reset values of the interface's register table
  function automatic logic [170:0] reset_settings();
    logic [170:0] value;
    value = '0;
    value[9:0] = 10'd64;
    value[17:10] = 8'd64;
    value[28:18] = 11'd1900;
    value[32:29] = 4'd2;
    for (int k = 0; k < 16; k++)
      value[33 + 8 * k +: 8] = 8'(255 - 16 * k);
    return value;
  endfunction

  localparam logic [170:0] RESET_SETTINGS = reset_settings();

  int cycle = 0;
  bit armed = 1'b0;
  int settled = 0;
  bit low_seen = 1'b0;
  bit high_seen = 1'b0;
  bit observed = 1'b0;
  bit window = 1'b0;
  string source;
  bit last_reset_n = 1'b0;
  bit last_request = 1'b0;
  bit last_window = 1'b0;
  bit last_load = 1'b0;
  bit last_load0 = 1'b0;
  bit last_load1 = 1'b0;
  logic last_loaded = 1'b0;
  logic [170:0] last_holding = '0;
  logic [170:0] last_staging = '0;
  logic [170:0] last_settings0 = '0;
  logic [170:0] last_settings1 = '0;

  // every value is read before the edge, so a register seen to change at
  // edge n was loaded at edge n - 1 from the values recorded there
  always @(posedge clk) begin
    window = (fetch === 1'b1 || releasing === 1'b1) && acknowledge_sync === 1'b1;

    if (armed) begin
      // holding registers still while the transfer is acknowledged
      holding_still: assert (!(window && last_window) || (holding === last_holding && loaded === last_loaded))
        else $error("cycle %0d: holding registers or their full mark changed while the transfer is acknowledged",
                    cycle);

      // four phases on the core side
      request_rise: assert (!(request === 1'b1 && !last_request && last_reset_n) || low_seen)
        else $error("cycle %0d: request rose before the acknowledge was seen low", cycle);
      request_fall: assert (!(request === 1'b0 && last_request && last_reset_n) || high_seen)
        else $error("cycle %0d: request fell before the acknowledge was seen high", cycle);

      // staging from full holding registers in the acknowledged phase only
      source = !last_reset_n ? "reset values" : last_load ? "holding registers" : "value before";
      staging_load: assert (staging === (!last_reset_n ? RESET_SETTINGS : last_load ? last_holding : last_staging))
        else $error("cycle %0d: staging registers differ from the %s", cycle, source);

      // banks at the frame load of their own tag
      source = !last_reset_n ? "reset values" : last_load0 ? "staging registers" : "value before";
      bank0_load: assert (settings0 === (!last_reset_n ? RESET_SETTINGS : last_load0 ? last_staging : last_settings0))
        else $error("cycle %0d: settings bank 0 differs from the %s", cycle, source);
      source = !last_reset_n ? "reset values" : last_load1 ? "staging registers" : "value before";
      bank1_load: assert (settings1 === (!last_reset_n ? RESET_SETTINGS : last_load1 ? last_staging : last_settings1))
        else $error("cycle %0d: settings bank 1 differs from the %s", cycle, source);
    end

    // the acknowledge synchronizer shows its reset value for two edges after
    // a core reset, which is no observation of the ring's acknowledge
    observed = rst_n === 1'b1 && settled >= 2;
    if (rst_n === 1'b0) begin
      armed = 1'b1;
      settled = 0;
      low_seen = 1'b0;
      high_seen = 1'b0;
    end else begin
      if (settled < 2)
        settled++;
      if (request === 1'b1 && !last_request)
        low_seen = 1'b0;
      if (request === 1'b0 && last_request)
        high_seen = 1'b0;
      if (observed && request === 1'b0 && acknowledge_sync === 1'b0)
        low_seen = 1'b1;
      if (observed && request === 1'b1 && acknowledge_sync === 1'b1)
        high_seen = 1'b1;
    end

    last_reset_n = rst_n === 1'b1;
    last_request = request === 1'b1;
    last_window = window;
    last_load = fetch === 1'b1 && acknowledge_sync === 1'b1 && loaded === 1'b1;
    last_load0 = frame_load === 1'b1 && frame_load_tag === 1'b0;
    last_load1 = frame_load === 1'b1 && frame_load_tag === 1'b1;
    last_loaded = loaded;
    last_holding = holding;
    last_staging = staging;
    last_settings0 = settings0;
    last_settings1 = settings1;
    cycle++;
  end

endmodule

module dms_ring_checks (
  input logic clk,
  input logic rst_n,
  input logic request_sync,
  input logic acknowledge
);

  int edge_index = 0;
  bit armed = 1'b0;
  bit last_reset_n = 1'b0;
  bit last_request = 1'b0;
  logic last_acknowledge = 1'b0;

  // acknowledge follows the synchronized request
  always @(posedge clk) begin
    if (armed) begin
      acknowledge_rise: assert (!(acknowledge === 1'b1 && last_acknowledge === 1'b0) || (last_reset_n && last_request))
        else $error("ring edge %0d: acknowledge rose without the synchronized request", edge_index - 1);
      acknowledge_fall: assert (!(acknowledge === 1'b0 && last_acknowledge === 1'b1) || !last_reset_n || !last_request)
        else $error("ring edge %0d: acknowledge fell while the synchronized request was high", edge_index - 1);
    end

    if (rst_n === 1'b0)
      armed = 1'b1;
    last_reset_n = rst_n === 1'b1;
    last_request = request_sync === 1'b1;
    last_acknowledge = acknowledge;
    edge_index++;
  end

endmodule

bind dms_settings dms_settings_checks u_transfer_checks (
  .clk(clk),
  .rst_n(rst_n),
  .fetch(state == FETCH),
  .releasing(state == RELEASE),
  .request(request),
  .acknowledge_sync(acknowledge_sync),
  .loaded(`DMS_LOADED_MARK),
  .holding(holding),
  .staging(staging),
  .frame_load(frame_load),
  .frame_load_tag(frame_load_tag),
  .settings0(settings0),
  .settings1(settings1)
);

bind dms_ring dms_ring_checks u_transfer_checks (
  .clk(clk),
  .rst_n(rst_n),
  .request_sync(request_sync),
  .acknowledge(acknowledge)
);
