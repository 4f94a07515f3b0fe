// Ping store: two ping buffers and their roles. A header claims the next
// buffer in turn, its samples are written through port A, and a commit marks it
// full. Buffers are transformed and scattered in the same round-robin order, so
// pings leave in the order their headers arrived. During a transform the engine
// reads port B and writes port A; during scatter the mapper reads port B.

module ping_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_valid,
  input  logic        fill_header,
  input  logic [31:0] fill_data,
  input  logic        fill_commit,
  input  logic        fill_abort,
  output logic [1:0]  free_count,
  output logic [1:0]  claim_count,

  output logic        xform_ready,
  input  logic        xform_start,
  input  logic        xform_done,
  input  logic        eng_rd_en,
  input  logic [7:0]  eng_rd_addr,
  output logic [31:0] eng_rd_data,
  input  logic        eng_wr_en,
  input  logic [7:0]  eng_wr_addr,
  input  logic [31:0] eng_wr_data,

  output logic        scat_ready,
  input  logic        scat_start,
  input  logic        scat_done,
  output logic [15:0] scat_cos,
  output logic [15:0] scat_sin,
  input  logic        map_rd_en,
  input  logic [7:0]  map_rd_addr,
  output logic [31:0] map_rd_data,

  input  logic        bist_en,
  input  logic [1:0]  bist_a_enable,
  input  logic [1:0]  bist_a_write,
  input  logic [1:0]  bist_a_read,
  input  logic [15:0] bist_a_addr,
  input  logic [63:0] bist_a_wdata,
  input  logic [1:0]  bist_b_enable,
  input  logic [1:0]  bist_b_write,
  input  logic [1:0]  bist_b_read,
  input  logic [15:0] bist_b_addr,
  input  logic [63:0] bist_b_wdata,
  output logic [63:0] ping_a_rdata,
  output logic [63:0] ping_b_rdata
);

  localparam logic [2:0] FREE         = 3'd0;
  localparam logic [2:0] FILLING      = 3'd1;
  localparam logic [2:0] FULL         = 3'd2;
  localparam logic [2:0] TRANSFORMING = 3'd3;
  localparam logic [2:0] READY        = 3'd4;
  localparam logic [2:0] SCATTERING   = 3'd5;

  logic [2:0]  state [2];
  logic [15:0] header_cos [2];
  logic [15:0] header_sin [2];
  logic        fill_ptr;
  logic        xform_ptr;
  logic        scat_ptr;
  logic [7:0]  sample_count;

  logic        a_enable [2];
  logic [7:0]  a_addr [2];
  logic [31:0] a_wdata [2];
  logic        b_enable [2];
  logic [7:0]  b_addr [2];
  logic [31:0] a_rdata [2];
  logic [31:0] b_rdata [2];

  logic        claim;
  logic        sample_write;
  logic        commit;
  logic        abort;

  // Fill events
  assign claim = fill_valid && fill_header && state[fill_ptr] == FREE;
  assign sample_write = fill_valid && !fill_header && state[fill_ptr] == FILLING;
  assign commit = sample_write && fill_commit;
  assign abort = fill_abort && state[fill_ptr] == FILLING;

  // Buffer roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      fill_ptr <= 1'b0;
      xform_ptr <= 1'b0;
      scat_ptr <= 1'b0;
    end else begin
      if (claim) begin
        state[fill_ptr] <= FILLING;
      end else if (commit) begin
        state[fill_ptr] <= FULL;
        fill_ptr <= !fill_ptr;
      end else if (abort) begin
        state[fill_ptr] <= FREE;
      end

      if (xform_start && state[xform_ptr] == FULL) begin
        state[xform_ptr] <= TRANSFORMING;
      end else if (xform_done && state[xform_ptr] == TRANSFORMING) begin
        state[xform_ptr] <= READY;
        xform_ptr <= !xform_ptr;
      end

      if (scat_start && state[scat_ptr] == READY) begin
        state[scat_ptr] <= SCATTERING;
      end else if (scat_done && state[scat_ptr] == SCATTERING) begin
        state[scat_ptr] <= FREE;
        scat_ptr <= !scat_ptr;
      end
    end
  end

  // Credit levels for the echo port. Levels, not pulses, because isolation
  // clamps them to zero while the buffers keep their pings. The free count and
  // the claim count change on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_count <= '0;
    end else if (claim) begin
      claim_count <= claim_count + 2'd1;
    end
  end

  assign free_count = {1'b0, state[0] == FREE} + {1'b0, state[1] == FREE};

  assign xform_ready = state[xform_ptr] == FULL;
  assign scat_ready = state[scat_ptr] == READY;

  // Header and sample count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_cos[0] <= '0;
      header_sin[0] <= '0;
      header_cos[1] <= '0;
      header_sin[1] <= '0;
      sample_count <= '0;
    end else if (claim) begin
      header_cos[fill_ptr] <= fill_data[15:0];
      header_sin[fill_ptr] <= fill_data[31:16];
      sample_count <= '0;
    end else if (sample_write) begin
      sample_count <= sample_count + 8'd1;
    end
  end

  assign scat_cos = header_cos[scat_ptr];
  assign scat_sin = header_sin[scat_ptr];

  // Port registers of each buffer. Port A writes the samples of a filling
  // buffer and the butterfly results of a transformed one. Port B reads for the
  // engine or the mapper.
  for (genvar i = 0; i < 2; i++) begin : gen_port
    logic fill_here;
    logic eng_write_here;
    logic eng_read_here;
    logic map_read_here;

    assign fill_here = sample_write && fill_ptr == i;
    assign eng_write_here = eng_wr_en && xform_ptr == i;
    assign eng_read_here = eng_rd_en && xform_ptr == i;
    assign map_read_here = map_rd_en && scat_ptr == i;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_enable[i] <= 1'b0;
        a_addr[i] <= '0;
        a_wdata[i] <= '0;
        b_enable[i] <= 1'b0;
        b_addr[i] <= '0;
      end else begin
        a_enable[i] <= fill_here || eng_write_here;
        if (fill_here) begin
          a_addr[i] <= sample_count;
          a_wdata[i] <= fill_data;
        end else if (eng_write_here) begin
          a_addr[i] <= eng_wr_addr;
          a_wdata[i] <= eng_wr_data;
        end

        b_enable[i] <= eng_read_here || map_read_here;
        if (map_read_here) begin
          b_addr[i] <= map_rd_addr;
        end else if (eng_read_here) begin
          b_addr[i] <= eng_rd_addr;
        end
      end
    end

    port_a_single: assert property (@(posedge clk) disable iff (!rst_n) !(fill_here && eng_write_here))
      else $error("ping buffer %0d: fill and engine write at once", i);
    port_b_single: assert property (@(posedge clk) disable iff (!rst_n) !(eng_read_here && map_read_here))
      else $error("ping buffer %0d: engine and mapper read at once", i);
  end

  // Buffers
  for (genvar i = 0; i < 2; i++) begin : gen_ping
    sram_2p_256x32 u_ping (
      .clk           (clk),
      .a_enable      (a_enable[i]),
      .a_write       (a_enable[i]),
      .a_read        (1'b0),
      .a_addr        (a_addr[i]),
      .a_wdata       (a_wdata[i]),
      .a_rdata       (a_rdata[i]),
      .b_enable      (b_enable[i]),
      .b_write       (1'b0),
      .b_read        (b_enable[i]),
      .b_addr        (b_addr[i]),
      .b_wdata       ('0),
      .b_rdata       (b_rdata[i]),
      .bist_en       (bist_en),
      .a_bist_enable (bist_a_enable[i]),
      .a_bist_write  (bist_a_write[i]),
      .a_bist_read   (bist_a_read[i]),
      .a_bist_addr   (bist_a_addr[8*i +: 8]),
      .a_bist_wdata  (bist_a_wdata[32*i +: 32]),
      .b_bist_enable (bist_b_enable[i]),
      .b_bist_write  (bist_b_write[i]),
      .b_bist_read   (bist_b_read[i]),
      .b_bist_addr   (bist_b_addr[8*i +: 8]),
      .b_bist_wdata  (bist_b_wdata[32*i +: 32])
    );
  end

  assign ping_a_rdata = {a_rdata[1], a_rdata[0]};
  assign ping_b_rdata = {b_rdata[1], b_rdata[0]};

  // Read data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_rd_data <= '0;
      map_rd_data <= '0;
    end else begin
      eng_rd_data <= b_rdata[xform_ptr];
      map_rd_data <= b_rdata[scat_ptr];
    end
  end

  // Protocol checks
  header_has_buffer: assert property (@(posedge clk) disable iff (!rst_n)
                   !(fill_valid && fill_header) || state[fill_ptr] == FREE)
    else $error("header with no free buffer");
  engine_in_transform: assert property (@(posedge clk) disable iff (!rst_n)
                   !(eng_rd_en || eng_wr_en) || state[xform_ptr] == TRANSFORMING)
    else $error("engine access outside a transform");
  mapper_in_scatter: assert property (@(posedge clk) disable iff (!rst_n)
                   !map_rd_en || state[scat_ptr] == SCATTERING)
    else $error("mapper read outside a scatter");

endmodule
