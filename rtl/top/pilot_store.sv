// Pilot waveforms of the two weight sets, one single-port store per set, on the LMS clock.
// Both stores are read at T mod 256 in the even cycle a(T) + 14, so the registered pilot
// samples are visible in a(T) + 16 at the hub's error stage. Register-port reads and writes
// use the odd cycles, a write is acknowledged in the next cycle and a read in the one after.
module pilot_store (
  input  logic        clk_lms,
  input  logic        rst_dsp_n,
  input  logic        test_mode,
  input  logic [7:0]  time_sample_low,
  input  logic        time_phase,
  input  logic        pilot_req,
  input  logic        pilot_we,
  input  logic        pilot_set,
  input  logic [7:0]  pilot_index,
  input  logic [31:0] pilot_wdata,
  output logic        pilot_ack,
  output logic [31:0] pilot_rdata,
  output logic [31:0] pilot0_data,
  output logic [31:0] pilot1_data
);

  localparam int ADDRESS_STAGES = 7;

  logic                            local_rst_q;
  logic                            rst_n;
  logic [ADDRESS_STAGES-1:0][7:0]  sample_address;
  logic                            sample_read;
  logic                            sample_capture;
  logic                            access_issue;
  logic                            access_busy;
  logic                            access_read;
  logic                            access_set;
  logic [1:0]                      store_enable;
  logic [1:0]                      store_write;
  logic [7:0]                      store_address;
  logic [31:0]                     store0_data;
  logic [31:0]                     store1_data;

  // Local reset stage on the gated clock
  always_ff @(posedge clk_lms or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      local_rst_q <= 1'b0;
    end else begin
      local_rst_q <= 1'b1;
    end
  end

  assign rst_n = test_mode ? rst_dsp_n : local_rst_q;

  // Sample address, delayed seven sample times
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      sample_address <= '0;
    end else if (!time_phase) begin
      sample_address <= {sample_address[ADDRESS_STAGES-2:0], time_sample_low};
    end
  end

  // Even cycles read samples, odd cycles serve the port
  assign sample_read  = !time_phase;
  assign access_issue = pilot_req && time_phase && !access_busy;

  assign store_address  = sample_read ? sample_address[ADDRESS_STAGES-1] : pilot_index;
  assign store_enable   = {sample_read || (access_issue && pilot_set), sample_read || (access_issue && !pilot_set)};
  assign store_write[0] = access_issue && pilot_we && !pilot_set;
  assign store_write[1] = access_issue && pilot_we && pilot_set;

  sram_1p_256x32 u_store0 (
    .clk        (clk_lms),
    .enable     (store_enable[0]),
    .write      (store_write[0]),
    .addr       (store_address),
    .write_data (pilot_wdata),
    .read_data  (store0_data)
  );

  sram_1p_256x32 u_store1 (
    .clk        (clk_lms),
    .enable     (store_enable[1]),
    .write      (store_write[1]),
    .addr       (store_address),
    .write_data (pilot_wdata),
    .read_data  (store1_data)
  );

  // Store output registers
  // Each store's output goes straight into its register, which holds the pilot sample in the
  // even cycles and a port read's word in the odd cycle that follows it.
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      sample_capture <= 1'b0;
      pilot0_data    <= '0;
      pilot1_data    <= '0;
    end else begin
      sample_capture <= sample_read;
      if (sample_capture || (access_read && !access_set)) begin
        pilot0_data <= store0_data;
      end
      if (sample_capture || (access_read && access_set)) begin
        pilot1_data <= store1_data;
      end
    end
  end

  assign pilot_rdata = access_set ? pilot1_data : pilot0_data;

  // Register port
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_read <= 1'b0;
      access_set  <= 1'b0;
      pilot_ack   <= 1'b0;
    end else begin
      pilot_ack   <= 1'b0;
      access_read <= 1'b0;

      if (access_issue) begin
        access_busy <= 1'b1;
        access_read <= !pilot_we;
        access_set  <= pilot_set;
        pilot_ack   <= pilot_we;
      end else if (pilot_ack) begin
        access_busy <= 1'b0;
      end

      if (access_read) begin
        pilot_ack <= 1'b1;
      end
    end
  end

endmodule
