// APB slave and register file on pclk.
module register_file (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [3:0]  chain_mask,
  output logic [15:0] pd_threshold,
  output logic [21:0] power_floor,
  output logic [21:0] ed_threshold,
  output logic [11:0] pifs_frames,
  output logic [3:0]  primary,
  output logic        config_written,
  output logic        bist_start,
  input  logic        config_pending,
  input  logic        status_alive,
  input  logic        status_ready,
  input  logic        status_error,
  input  logic        status_running,
  input  logic        status_done,
  input  logic [23:0] status_fail
);

  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CHAIN_MASK   = 10'h001;
  localparam logic [9:0] PD_THRESHOLD = 10'h002;
  localparam logic [9:0] POWER_FLOOR  = 10'h003;
  localparam logic [9:0] ED_THRESHOLD = 10'h004;
  localparam logic [9:0] PIFS_FRAMES  = 10'h005;
  localparam logic [9:0] PRIMARY      = 10'h006;
  localparam logic [9:0] STATUS       = 10'h007;
  localparam logic [9:0] BIST_CTRL    = 10'h008;
  localparam logic [9:0] BIST_STATUS  = 10'h009;
  localparam logic [9:0] BIST_FAIL    = 10'h00A;

  // ACCESS

  // The ready output is the PCLK side's reset itself, so a transfer waits out an APB reset.
  logic [9:0] word;
  logic       mapped;
  logic       access;
  logic       write;

  assign word       = apb_paddr[11:2];
  assign mapped     = apb_paddr[1:0] == 2'b00 && word <= BIST_FAIL;
  assign access     = apb_psel && apb_penable && reset_n;
  assign write      = access && apb_pwrite && mapped;
  assign apb_pready = reset_n;

  assign apb_pslverr = access && !mapped;

  // CONFIGURATION REGISTERS

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      chain_mask   <= 4'hF;
      pd_threshold <= 16'h4000;
      power_floor  <= 22'h000040;
      ed_threshold <= 22'h010000;
      pifs_frames  <= 12'd500;
      primary      <= 4'd0;
    end else if (write) begin
      case (word)
        CHAIN_MASK:   chain_mask   <= apb_pwdata[3:0];
        PD_THRESHOLD: pd_threshold <= apb_pwdata[15:0];
        POWER_FLOOR:  power_floor  <= apb_pwdata[21:0];
        ED_THRESHOLD: ed_threshold <= apb_pwdata[21:0];
        PIFS_FRAMES:  pifs_frames  <= apb_pwdata[11:0];
        PRIMARY:      primary      <= apb_pwdata[3:0];
        default:      ;
      endcase
    end
  end

  assign config_written = write && word >= CHAIN_MASK && word <= PRIMARY;
  assign bist_start     = write && word == BIST_CTRL && apb_pwdata[0];

  // READ DATA

  // Core status reads as its reset value until the core is out of reset and initialized.
  logic [2:0]  status;
  logic [2:0]  bist_status;
  logic [23:0] bist_fail;

  assign status      = status_alive ? {config_pending, status_error, status_ready} : 3'b000;
  assign bist_status = status_alive ? {status_done && |status_fail, status_done, status_running} : 3'b000;
  assign bist_fail   = (status_alive && status_done) ? status_fail : 24'h000000;

  always_comb begin
    apb_prdata = '0;
    case (word)
      ID:           apb_prdata = 32'hCCA7_0004;
      CHAIN_MASK:   apb_prdata[3:0] = chain_mask;
      PD_THRESHOLD: apb_prdata[15:0] = pd_threshold;
      POWER_FLOOR:  apb_prdata[21:0] = power_floor;
      ED_THRESHOLD: apb_prdata[21:0] = ed_threshold;
      PIFS_FRAMES:  apb_prdata[11:0] = pifs_frames;
      PRIMARY:      apb_prdata[3:0] = primary;
      STATUS:       apb_prdata[2:0] = status;
      BIST_STATUS:  apb_prdata[2:0] = bist_status;
      BIST_FAIL:    apb_prdata[23:0] = bist_fail;
      default:      apb_prdata = '0;
    endcase
    if (!mapped)
      apb_prdata = '0;
  end

endmodule
