// WESTPORT-CLC credit controller
module westport_clc
  import clc_pkg::*;
#(
  parameter int CONFLICT_DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant0_valid,
  input  logic [31:0] grant0_data,
  output logic        grant0_ready,
  input  logic        grant1_valid,
  input  logic [31:0] grant1_data,
  output logic        grant1_ready,

  input  logic        status0_valid,
  input  logic [31:0] status0_data,
  output logic        status0_ready,
  input  logic        status1_valid,
  input  logic [31:0] status1_data,
  output logic        status1_ready,

  input  logic [15:0] plane_congestion,

  output logic        credit0_valid,
  output logic [63:0] credit0_data,
  input  logic        credit0_ready,
  output logic        credit1_valid,
  output logic [63:0] credit1_data,
  input  logic        credit1_ready,
  output logic        credit2_valid,
  output logic [63:0] credit2_data,
  input  logic        credit2_ready,
  output logic        credit3_valid,
  output logic [63:0] credit3_data,
  input  logic        credit3_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  input  logic [7:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  // The test access port takes trst_n as an asynchronous reset, and MBIST
  // takes it through a synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        trst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic             reset;
  logic             ring_reset;
  logic             ring_reset_clk;
  logic             results_reset;
  logic             clock_force;

  // configuration
  logic [7:0]       device_id;
  logic             pipeline_id;
  logic [3:0]       plane_enable;
  logic [3:0]       congestion_weight;
  logic [7:0][12:0] class_ceiling;

  // accept and dispatch
  logic             ready;
  logic             ports_open;
  logic             head_valid;
  logic [3:0]       head_lane_valid;
  logic [3:0][31:0] head_lane_data;
  logic             take;
  logic [3:0]       lane_valid;
  logic [3:0][2:0]  lane_bank;
  logic [1:0][STATUS_FIELDS-1:0] lane_status;
  logic [1:0][GRANT_FIELDS-1:0]  lane_grant;
  logic [7:0]       credit_return;
  logic             clear_active;
  logic [6:0]       clear_row;
  logic [1:0]       status_malformed;
  logic             dispatch_hold;

  // banks
  logic [7:0]       message_valid;
  logic [7:0][47:0] message;
  logic [7:0]       message_credit;
  logic [7:0]       grants_passed;
  logic [7:0]       grants_refused;
  logic [7:0]       status_applied;
  logic [7:0]       saturations_high;
  logic [7:0]       saturations_low;

  // collector, selection and plane queues
  logic [2:0]       take_limit;
  logic [3:0]       pick_valid;
  logic [3:0][47:0] pick_message;
  logic             collector_backlog;
  logic             planes_open;
  logic [7:0]       place_wait;
  logic             drain_hold;
  logic [3:0]       queue_valid;
  logic [3:0][63:0] queue_message;
  logic [3:0]       credit_valid;
  logic [3:0][63:0] credit_data;
  logic [3:0]       credit_ready;
  logic [3:0]       plane_sent;

  // register ring
  logic             request_valid;
  logic             request_write;
  logic [11:0]      request_address;
  logic [31:0]      request_write_data;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_read_data;
  logic             access_valid;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_write_data;
  logic             access_done;
  logic             access_error;
  logic [31:0]      access_read_data;

  // MBIST
  logic             mbist_run;
  logic             run;
  logic             hold_ports;
  logic             clear_request;
  logic             mbist_active;
  mbist_port_t      mbist_port;
  logic [11:0]      mbist_fail;
  logic [15:0]      mbist_status;

  // idle flags
  logic             accept_idle;
  logic             dispatch_idle;
  logic [7:0]       bank_idle;
  logic             collector_idle;
  logic             select_idle;
  logic [3:0]       queue_idle;
  logic             drained;

  // Synchronize the resets
  clc_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  clc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  clc_reset_sync u_ring_reset_core (
    .clk       (clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset_clk)
  );

  clc_reset_sync u_test_reset (
    .clk       (clk),
    .reset_n   (trst_n),
    .test_mode (test_mode),
    .reset     (results_reset)
  );

  assign clock_force = reset | clear_active | mbist_active;

  // Accept rows of up to four requests
  clc_accept u_accept (
    .clk             (clk),
    .reset           (reset),
    .grant0_valid    (grant0_valid),
    .grant0_data     (grant0_data),
    .grant1_valid    (grant1_valid),
    .grant1_data     (grant1_data),
    .status0_valid   (status0_valid),
    .status0_data    (status0_data),
    .status1_valid   (status1_valid),
    .status1_data    (status1_data),
    .ready           (ready),
    .close           (clear_active | hold_ports | drain_hold),
    .head_valid      (head_valid),
    .head_lane_valid (head_lane_valid),
    .head_lane_data  (head_lane_data),
    .take            (take),
    .ports_open      (ports_open),
    .idle            (accept_idle)
  );

  assign grant0_ready  = ready;
  assign grant1_ready  = ready;
  assign status0_ready = ready;
  assign status1_ready = ready;

  // Dispatch rows to the banks
  clc_dispatch #(
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .head_valid       (head_valid),
    .head_lane_valid  (head_lane_valid),
    .head_lane_data   (head_lane_data),
    .take             (take),
    .class_ceiling    (class_ceiling),
    .lane_valid       (lane_valid),
    .lane_bank        (lane_bank),
    .lane_status      (lane_status),
    .lane_grant       (lane_grant),
    .credit_return    (credit_return),
    .collector_backlog (collector_backlog),
    .place_wait       (place_wait),
    .planes_open      (planes_open),
    .drain_hold       (drain_hold),
    .clear_request    (clear_request),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .status_malformed (status_malformed),
    .dispatch_hold    (dispatch_hold),
    .idle             (dispatch_idle)
  );

  // Update the VOQ table
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clc_bank #(
      .BANK           (bank),
      .CONFLICT_DEPTH (CONFLICT_DEPTH)
    ) u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .clock_force     (clock_force),
      .lane_valid      (lane_valid),
      .lane_bank       (lane_bank),
      .lane_status     (lane_status),
      .lane_grant      (lane_grant),
      .clear_valid     (clear_active),
      .clear_row       (clear_row),
      .credit_return   (credit_return[bank]),
      .message_valid   (message_valid[bank]),
      .message         (message[bank]),
      .message_credit  (message_credit[bank]),
      .place_wait      (place_wait[bank]),
      .grant_passed    (grants_passed[bank]),
      .grant_refused   (grants_refused[bank]),
      .status_applied  (status_applied[bank]),
      .saturation_high (saturations_high[bank]),
      .saturation_low  (saturations_low[bank]),
      .mbist_port      (mbist_port),
      .mbist_fail      (mbist_fail[bank]),
      .idle            (bank_idle[bank])
    );
  end

  // Collect credit messages and give them planes
  clc_collector u_collector (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .message_valid  (message_valid),
    .message        (message),
    .message_credit (message_credit),
    .take_limit     (take_limit),
    .pick_valid     (pick_valid),
    .pick_message   (pick_message),
    .backlog        (collector_backlog),
    .planes_open    (planes_open),
    .idle           (collector_idle)
  );

  clc_plane_select u_plane_select (
    .clk               (clk),
    .reset             (reset),
    .plane_congestion  (plane_congestion),
    .plane_enable      (plane_enable),
    .congestion_weight (congestion_weight),
    .device_id         (device_id),
    .pipeline_id       (pipeline_id),
    .plane_sent        (plane_sent),
    .take_limit        (take_limit),
    .pick_valid        (pick_valid),
    .pick_message      (pick_message),
    .queue_valid       (queue_valid),
    .queue_message     (queue_message),
    .idle              (select_idle)
  );

  // Queue each plane's messages
  assign credit_ready = {credit3_ready, credit2_ready, credit1_ready, credit0_ready};

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    clc_plane_queue u_plane_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .clock_force  (clock_force),
      .in_valid     (queue_valid[plane]),
      .in_message   (queue_message[plane]),
      .credit_valid (credit_valid[plane]),
      .credit_data  (credit_data[plane]),
      .credit_ready (credit_ready[plane]),
      .sent         (plane_sent[plane]),
      .mbist_port   (mbist_port),
      .mbist_fail   (mbist_fail[8 + plane]),
      .idle         (queue_idle[plane])
    );
  end

  assign credit0_valid = credit_valid[0];
  assign credit0_data  = credit_data[0];
  assign credit1_valid = credit_valid[1];
  assign credit1_data  = credit_data[1];
  assign credit2_valid = credit_valid[2];
  assign credit2_data  = credit_data[2];
  assign credit3_valid = credit_valid[3];
  assign credit3_data  = credit_data[3];

  // Register ring, bridge and registers
  clc_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  clc_ring_bridge u_ring_bridge (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .clk                (clk),
    .ring_reset_clk     (ring_reset_clk),
    .reset              (reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  clc_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .clock_force       (clock_force),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .device_id         (device_id),
    .pipeline_id       (pipeline_id),
    .plane_enable      (plane_enable),
    .congestion_weight (congestion_weight),
    .class_ceiling     (class_ceiling),
    .table_clearing    (clear_active),
    .mbist_holding     (hold_ports),
    .ports_open        (ports_open),
    .grants_passed     (grants_passed),
    .grants_refused    (grants_refused),
    .status_applied    (status_applied),
    .saturations_high  (saturations_high),
    .saturations_low   (saturations_low),
    .status_malformed  (status_malformed),
    .dispatch_hold     (dispatch_hold),
    .credits_sent      (plane_sent)
  );

  // Test access port and MBIST
  clc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  clc_sync u_run_sync (
    .clk   (clk),
    .reset (reset),
    .d     (mbist_run),
    .q     (run)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= accept_idle & dispatch_idle & (&bank_idle) & collector_idle
               & select_idle & (&queue_idle);
    end
  end

  clc_mbist u_mbist (
    .clk           (clk),
    .reset         (reset),
    .results_reset (results_reset),
    .scan_en       (scan_en),
    .run           (run),
    .hold_ports    (hold_ports),
    .drained       (drained),
    .clear_request (clear_request),
    .clear_active  (clear_active),
    .active        (mbist_active),
    .mbist_port    (mbist_port),
    .fail          (mbist_fail),
    .status        (mbist_status)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
