// Per-queue register access through the pointer cache.
module wqe_queue_cfg
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUEST
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [QUEUE_BITS-1:0] cfg_queue,
  input  logic [2:0]            cfg_word,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic                  cfg_error,
  output logic [31:0]           cfg_rdata,

  // POINTER CACHE
  output logic                  config_request,
  output logic [QUEUE_BITS-1:0] config_queue,
  input  logic                  config_accept,
  input  logic                  b_config,
  input  logic [127:0]          b_row,
  input  logic                  b_enable,
  input  logic                  b_flushing,
  output logic                  config_write_base_low,
  output logic                  config_write_base_high,
  output logic                  config_write_credit,
  output logic                  config_write_index,
  output logic                  config_clear_error,
  output logic [31:0]           config_wdata,

  // FLAGS
  output logic                  config_flag_valid,
  output logic                  config_enable_write,
  output logic                  config_enable_value,
  output logic                  config_flush_set
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ROW
  } state_t;

  state_t      state;
  logic        write;
  logic [2:0]  word;
  logic        guarded;
  logic        refused;
  logic        accepted;
  logic        control_write;
  logic [31:0] read_data;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_valid) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (config_accept) begin
            state <= ROW;
          end
        end
        default: begin
          if (b_config) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_valid) begin
      write <= cfg_write;
      word <= cfg_word;
      config_queue <= cfg_queue;
      config_wdata <= cfg_wdata;
    end
  end

  assign config_request = state == REQUEST;

  // WRITES
  // Ring settings and indices change only while the queue is neither enabled nor flushing.
  assign guarded = word == 3'd0 || word == 3'd1 || word == 3'd2 || word == 3'd5;
  assign refused = write && guarded && (b_enable || b_flushing);
  assign accepted = b_config && write && !refused;
  assign config_write_base_low = accepted && word == 3'd0;
  assign config_write_base_high = accepted && word == 3'd1;
  assign config_write_credit = accepted && word == 3'd2;
  assign config_write_index = accepted && word == 3'd5;
  assign control_write = accepted && word == 3'd3;
  assign config_clear_error = (control_write && config_wdata[0]) || config_write_index;

  // Enabling sets the bit; disabling an enabled queue clears it and starts its flush.
  assign config_flag_valid = control_write && (config_wdata[0] || b_enable);
  assign config_enable_write = 1'b1;
  assign config_enable_value = config_wdata[0];
  assign config_flush_set = !config_wdata[0];

  // READS
  always_comb begin
    case (word)
      3'd0: read_data = b_row[ROW_BASE_LSB +: 32];
      3'd1: read_data = {12'd0, b_row[ROW_SIZE_LSB +: 4], 4'd0, b_row[ROW_BASE_LSB + 32 +: 12]};
      3'd2: read_data = {16'd0, b_row[ROW_CREDIT_LSB +: CREDIT_BITS]};
      3'd3: read_data = {29'd0, b_row[ROW_ERROR_BIT], b_flushing, b_enable};
      3'd4: read_data = {b_row[ROW_FI_LSB +: INDEX_BITS], b_row[ROW_PI_LSB +: INDEX_BITS]};
      3'd5: read_data = {16'd0, b_row[ROW_CI_LSB +: INDEX_BITS]};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= state == ROW && b_config;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROW && b_config) begin
      cfg_error <= refused;
      cfg_rdata <= write ? 32'd0 : read_data;
    end
  end

endmodule
