// Configuration packet decoder with its status responses and register access issue.
module cfg_decoder (
  input  logic        clk,
  input  logic        reset_n,

  // REQUEST STREAM
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_last,
  input  logic [31:0] cfg_data,

  // RESPONSE STREAM
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic        sts_last,
  output logic [31:0] sts_data,

  // ACCESS CHAIN
  output logic        access_valid,
  output logic        access_write,
  output logic        access_global,
  output logic [2:0]  access_lane,
  output logic [3:0]  access_offset,
  output logic [31:0] access_data,
  input  logic [31:0] return_data,
  input  logic [11:0] engine_status
);

  localparam logic [31:0] ID_VALUE = 32'h4644_4531;
  localparam logic [31:0] WRITE_DONE = 32'h8000_0000;
  localparam logic [31:0] MALFORMED = 32'hC000_0000;

  // Issue register to slice 7 and back to slice 0, one stage per slice each way.
  localparam logic [4:0] RETURN_LATENCY = 5'd16;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DRAIN
  } parse_state_t;

  parse_state_t state;
  logic         transfer;
  logic         accepted;
  logic         pending;
  logic         word_valid;
  logic         word_last;
  logic [31:0]  word;
  logic         header_write;
  logic [15:0]  header_address;
  logic         header_clean;
  logic         issue;
  logic         issue_write;
  logic [15:0]  issue_address;
  logic         issue_clean;
  logic [31:0]  issue_data;
  logic         global_space;
  logic         lane_space;
  logic [31:0]  local_read;
  logic         malformed;
  logic         waiting;
  logic [4:0]   wait_count;
  logic         response_write;
  logic [15:0]  response_address;

  // HANDSHAKES
  // Ready falls right after the last word of a request and rises after its response is taken.
  assign transfer = cfg_valid && cfg_ready;
  assign accepted = sts_valid && sts_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      cfg_ready <= 1'b0;
    end else if (transfer && cfg_last) begin
      pending <= 1'b1;
      cfg_ready <= 1'b0;
    end else if (accepted) begin
      pending <= 1'b0;
      cfg_ready <= 1'b1;
    end else begin
      cfg_ready <= !pending;
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      word_valid <= 1'b0;
    else
      word_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    word_last <= cfg_last;
    word <= cfg_data;
  end

  // PACKET PARSER
  always_comb begin
    issue = 1'b0;
    malformed = 1'b0;
    issue_write = header_write;
    issue_address = header_address;
    issue_clean = header_clean;
    issue_data = word;
    case (state)
      HEADER: begin
        issue_write = word[31];
        issue_address = word[15:0];
        issue_clean = (word[30:16] == 15'd0);
        issue = word_valid && word_last && !word[31];
        malformed = word_valid && word_last && word[31];
      end
      DATA: begin
        issue = word_valid && word_last;
      end
      default: begin
        malformed = word_valid && word_last;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= HEADER;
    end else if (word_valid) begin
      case (state)
        HEADER: begin
          if (!word_last && word[31])
            state <= DATA;
          else if (!word_last)
            state <= DRAIN;
        end
        DATA: begin
          if (!word_last)
            state <= DRAIN;
          else
            state <= HEADER;
        end
        default: begin
          if (word_last)
            state <= HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && (state == HEADER)) begin
      header_write <= word[31];
      header_address <= word[15:0];
      header_clean <= (word[30:16] == 15'd0);
    end
  end

  // ADDRESS DECODE
  // Global registers sit at 0x0000 to 0x0004, lane k at 0x0100 + 0x10 k, offsets 0x0 to 0xC.
  assign global_space = issue_clean && (issue_address[15:4] == 12'h000);
  assign lane_space = issue_clean && (issue_address[15:7] == 9'h002) && (issue_address[3:0] <= 4'hC);

  always_comb begin
    local_read = 32'd0;
    if (global_space && (issue_address[3:0] == 4'h0))
      local_read = ID_VALUE;
    if (global_space && (issue_address[3:0] == 4'h4))
      local_read = {20'd0, engine_status};
  end

  // ACCESS ISSUE
  always_ff @(posedge clk) begin
    if (!reset_n)
      access_valid <= 1'b0;
    else
      access_valid <= issue && (global_space || lane_space);
  end

  always_ff @(posedge clk) begin
    access_write <= issue_write;
    access_global <= global_space;
    access_lane <= issue_address[6:4];
    access_offset <= issue_address[3:0];
    access_data <= issue_write ? issue_data : local_read;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      wait_count <= 5'd0;
      sts_valid <= 1'b0;
    end else if (issue) begin
      waiting <= 1'b1;
      wait_count <= RETURN_LATENCY;
    end else if (malformed) begin
      sts_valid <= 1'b1;
    end else if (waiting && (wait_count == 5'd0)) begin
      waiting <= 1'b0;
      sts_valid <= 1'b1;
    end else begin
      if (waiting)
        wait_count <= wait_count - 5'd1;
      if (accepted)
        sts_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      response_write <= issue_write;
      response_address <= issue_address;
    end
  end

  always_ff @(posedge clk) begin
    if (malformed)
      sts_data <= MALFORMED | {16'd0, issue_address};
    else if (waiting && (wait_count == 5'd0))
      sts_data <= response_write ? (WRITE_DONE | {16'd0, response_address}) : return_data;
  end

  assign sts_last = sts_valid;

endmodule
