// ============================================================================
// rlt_fit_lane.sv : E-step lane for 8/LANES mixture components
// ============================================================================

module rlt_fit_lane #(
    parameter  int LANES     = 4,
    localparam int SLOTS     = 8 / LANES,
    localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1
) (
    input  logic                      clk,

    input  logic                      load_valid,
    input  logic [SLOT_BITS-1:0]      load_slot,
    input  logic [33:0]               load_g,
    input  logic [33:0]               load_dg,
    input  logic [18:0]               load_q2,

    input  logic                      issue_valid,
    input  logic [SLOT_BITS-1:0]      issue_slot,
    output logic [16:0]               density,

    input  logic [16:0]               recip,
    input  logic [4:0]                recip_exp,

    input  logic                      count_valid,
    input  logic [31:0]               count,

    input  logic                      acc_valid,
    input  logic [SLOT_BITS-1:0]      acc_slot,
    input  logic                      acc_first,
    output logic [SLOTS*38-1:0]       acc_s0,
    output logic [SLOTS*44-1:0]       acc_u,
    output logic [SLOTS*50-1:0]       acc_v
);

    localparam int DELAY = SLOTS + 6;

    // ------------------------------------------------------------------------
    // Log-density by forward differences
    // ------------------------------------------------------------------------

    // g holds -f_k(b) of the next bin. Each issue steps g by dg and dg by 2Q,
    // which reproduces -A - B b + Q b^2 exactly with adders only.
    logic [33:0] g_state  [SLOTS];
    logic [33:0] dg_state [SLOTS];
    logic [18:0] q2_state [SLOTS];
    logic [33:0] g_issued;

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (load_valid && load_slot == SLOT_BITS'(s)) begin
                g_state[s]  <= load_g;
                dg_state[s] <= load_dg;
                q2_state[s] <= load_q2;
            end else if (issue_valid && issue_slot == SLOT_BITS'(s)) begin
                g_state[s]  <= g_state[s] + dg_state[s];
                dg_state[s] <= dg_state[s] + {15'd0, q2_state[s]};
            end
        end
    end

    always_ff @(posedge clk) begin
        g_issued <= g_state[issue_slot];
    end

    // ------------------------------------------------------------------------
    // Exponent table
    // ------------------------------------------------------------------------

    logic        positive;
    logic [32:0] decay;
    logic [16:0] exp_value;
    logic [16:0] exp_held;
    logic [4:0]  exp_shift;
    logic        exp_kill;

    assign positive = !g_issued[33] && (g_issued[32:0] != 33'd0);
    assign decay    = positive ? g_issued[32:0] : 33'd0;

    always_comb begin
        case (decay[15:8])
                8'd0  : exp_value = 17'd65536;
                8'd1  : exp_value = 17'd65359;
                8'd2  : exp_value = 17'd65182;
                8'd3  : exp_value = 17'd65006;
                8'd4  : exp_value = 17'd64830;
                8'd5  : exp_value = 17'd64655;
                8'd6  : exp_value = 17'd64480;
                8'd7  : exp_value = 17'd64306;
                8'd8  : exp_value = 17'd64132;
                8'd9  : exp_value = 17'd63958;
                8'd10 : exp_value = 17'd63785;
                8'd11 : exp_value = 17'd63613;
                8'd12 : exp_value = 17'd63441;
                8'd13 : exp_value = 17'd63269;
                8'd14 : exp_value = 17'd63098;
                8'd15 : exp_value = 17'd62928;
                8'd16 : exp_value = 17'd62757;
                8'd17 : exp_value = 17'd62588;
                8'd18 : exp_value = 17'd62419;
                8'd19 : exp_value = 17'd62250;
                8'd20 : exp_value = 17'd62081;
                8'd21 : exp_value = 17'd61914;
                8'd22 : exp_value = 17'd61746;
                8'd23 : exp_value = 17'd61579;
                8'd24 : exp_value = 17'd61413;
                8'd25 : exp_value = 17'd61247;
                8'd26 : exp_value = 17'd61081;
                8'd27 : exp_value = 17'd60916;
                8'd28 : exp_value = 17'd60751;
                8'd29 : exp_value = 17'd60587;
                8'd30 : exp_value = 17'd60423;
                8'd31 : exp_value = 17'd60260;
                8'd32 : exp_value = 17'd60097;
                8'd33 : exp_value = 17'd59934;
                8'd34 : exp_value = 17'd59772;
                8'd35 : exp_value = 17'd59611;
                8'd36 : exp_value = 17'd59449;
                8'd37 : exp_value = 17'd59289;
                8'd38 : exp_value = 17'd59128;
                8'd39 : exp_value = 17'd58968;
                8'd40 : exp_value = 17'd58809;
                8'd41 : exp_value = 17'd58650;
                8'd42 : exp_value = 17'd58491;
                8'd43 : exp_value = 17'd58333;
                8'd44 : exp_value = 17'd58176;
                8'd45 : exp_value = 17'd58018;
                8'd46 : exp_value = 17'd57861;
                8'd47 : exp_value = 17'd57705;
                8'd48 : exp_value = 17'd57549;
                8'd49 : exp_value = 17'd57393;
                8'd50 : exp_value = 17'd57238;
                8'd51 : exp_value = 17'd57083;
                8'd52 : exp_value = 17'd56929;
                8'd53 : exp_value = 17'd56775;
                8'd54 : exp_value = 17'd56622;
                8'd55 : exp_value = 17'd56468;
                8'd56 : exp_value = 17'd56316;
                8'd57 : exp_value = 17'd56163;
                8'd58 : exp_value = 17'd56012;
                8'd59 : exp_value = 17'd55860;
                8'd60 : exp_value = 17'd55709;
                8'd61 : exp_value = 17'd55558;
                8'd62 : exp_value = 17'd55408;
                8'd63 : exp_value = 17'd55258;
                8'd64 : exp_value = 17'd55109;
                8'd65 : exp_value = 17'd54960;
                8'd66 : exp_value = 17'd54811;
                8'd67 : exp_value = 17'd54663;
                8'd68 : exp_value = 17'd54515;
                8'd69 : exp_value = 17'd54368;
                8'd70 : exp_value = 17'd54221;
                8'd71 : exp_value = 17'd54074;
                8'd72 : exp_value = 17'd53928;
                8'd73 : exp_value = 17'd53782;
                8'd74 : exp_value = 17'd53637;
                8'd75 : exp_value = 17'd53492;
                8'd76 : exp_value = 17'd53347;
                8'd77 : exp_value = 17'd53203;
                8'd78 : exp_value = 17'd53059;
                8'd79 : exp_value = 17'd52916;
                8'd80 : exp_value = 17'd52773;
                8'd81 : exp_value = 17'd52630;
                8'd82 : exp_value = 17'd52488;
                8'd83 : exp_value = 17'd52346;
                8'd84 : exp_value = 17'd52204;
                8'd85 : exp_value = 17'd52063;
                8'd86 : exp_value = 17'd51922;
                8'd87 : exp_value = 17'd51782;
                8'd88 : exp_value = 17'd51642;
                8'd89 : exp_value = 17'd51502;
                8'd90 : exp_value = 17'd51363;
                8'd91 : exp_value = 17'd51224;
                8'd92 : exp_value = 17'd51085;
                8'd93 : exp_value = 17'd50947;
                8'd94 : exp_value = 17'd50810;
                8'd95 : exp_value = 17'd50672;
                8'd96 : exp_value = 17'd50535;
                8'd97 : exp_value = 17'd50399;
                8'd98 : exp_value = 17'd50262;
                8'd99 : exp_value = 17'd50126;
                8'd100: exp_value = 17'd49991;
                8'd101: exp_value = 17'd49856;
                8'd102: exp_value = 17'd49721;
                8'd103: exp_value = 17'd49586;
                8'd104: exp_value = 17'd49452;
                8'd105: exp_value = 17'd49319;
                8'd106: exp_value = 17'd49185;
                8'd107: exp_value = 17'd49052;
                8'd108: exp_value = 17'd48920;
                8'd109: exp_value = 17'd48787;
                8'd110: exp_value = 17'd48655;
                8'd111: exp_value = 17'd48524;
                8'd112: exp_value = 17'd48393;
                8'd113: exp_value = 17'd48262;
                8'd114: exp_value = 17'd48131;
                8'd115: exp_value = 17'd48001;
                8'd116: exp_value = 17'd47871;
                8'd117: exp_value = 17'd47742;
                8'd118: exp_value = 17'd47613;
                8'd119: exp_value = 17'd47484;
                8'd120: exp_value = 17'd47356;
                8'd121: exp_value = 17'd47228;
                8'd122: exp_value = 17'd47100;
                8'd123: exp_value = 17'd46973;
                8'd124: exp_value = 17'd46846;
                8'd125: exp_value = 17'd46719;
                8'd126: exp_value = 17'd46593;
                8'd127: exp_value = 17'd46467;
                8'd128: exp_value = 17'd46341;
                8'd129: exp_value = 17'd46216;
                8'd130: exp_value = 17'd46091;
                8'd131: exp_value = 17'd45966;
                8'd132: exp_value = 17'd45842;
                8'd133: exp_value = 17'd45718;
                8'd134: exp_value = 17'd45594;
                8'd135: exp_value = 17'd45471;
                8'd136: exp_value = 17'd45348;
                8'd137: exp_value = 17'd45225;
                8'd138: exp_value = 17'd45103;
                8'd139: exp_value = 17'd44981;
                8'd140: exp_value = 17'd44859;
                8'd141: exp_value = 17'd44738;
                8'd142: exp_value = 17'd44617;
                8'd143: exp_value = 17'd44497;
                8'd144: exp_value = 17'd44376;
                8'd145: exp_value = 17'd44256;
                8'd146: exp_value = 17'd44137;
                8'd147: exp_value = 17'd44017;
                8'd148: exp_value = 17'd43898;
                8'd149: exp_value = 17'd43780;
                8'd150: exp_value = 17'd43661;
                8'd151: exp_value = 17'd43543;
                8'd152: exp_value = 17'd43425;
                8'd153: exp_value = 17'd43308;
                8'd154: exp_value = 17'd43191;
                8'd155: exp_value = 17'd43074;
                8'd156: exp_value = 17'd42958;
                8'd157: exp_value = 17'd42841;
                8'd158: exp_value = 17'd42726;
                8'd159: exp_value = 17'd42610;
                8'd160: exp_value = 17'd42495;
                8'd161: exp_value = 17'd42380;
                8'd162: exp_value = 17'd42265;
                8'd163: exp_value = 17'd42151;
                8'd164: exp_value = 17'd42037;
                8'd165: exp_value = 17'd41923;
                8'd166: exp_value = 17'd41810;
                8'd167: exp_value = 17'd41697;
                8'd168: exp_value = 17'd41584;
                8'd169: exp_value = 17'd41472;
                8'd170: exp_value = 17'd41360;
                8'd171: exp_value = 17'd41248;
                8'd172: exp_value = 17'd41136;
                8'd173: exp_value = 17'd41025;
                8'd174: exp_value = 17'd40914;
                8'd175: exp_value = 17'd40804;
                8'd176: exp_value = 17'd40693;
                8'd177: exp_value = 17'd40583;
                8'd178: exp_value = 17'd40473;
                8'd179: exp_value = 17'd40364;
                8'd180: exp_value = 17'd40255;
                8'd181: exp_value = 17'd40146;
                8'd182: exp_value = 17'd40037;
                8'd183: exp_value = 17'd39929;
                8'd184: exp_value = 17'd39821;
                8'd185: exp_value = 17'd39714;
                8'd186: exp_value = 17'd39606;
                8'd187: exp_value = 17'd39499;
                8'd188: exp_value = 17'd39392;
                8'd189: exp_value = 17'd39286;
                8'd190: exp_value = 17'd39180;
                8'd191: exp_value = 17'd39074;
                8'd192: exp_value = 17'd38968;
                8'd193: exp_value = 17'd38863;
                8'd194: exp_value = 17'd38757;
                8'd195: exp_value = 17'd38653;
                8'd196: exp_value = 17'd38548;
                8'd197: exp_value = 17'd38444;
                8'd198: exp_value = 17'd38340;
                8'd199: exp_value = 17'd38236;
                8'd200: exp_value = 17'd38133;
                8'd201: exp_value = 17'd38030;
                8'd202: exp_value = 17'd37927;
                8'd203: exp_value = 17'd37824;
                8'd204: exp_value = 17'd37722;
                8'd205: exp_value = 17'd37620;
                8'd206: exp_value = 17'd37518;
                8'd207: exp_value = 17'd37417;
                8'd208: exp_value = 17'd37316;
                8'd209: exp_value = 17'd37215;
                8'd210: exp_value = 17'd37114;
                8'd211: exp_value = 17'd37014;
                8'd212: exp_value = 17'd36914;
                8'd213: exp_value = 17'd36814;
                8'd214: exp_value = 17'd36715;
                8'd215: exp_value = 17'd36615;
                8'd216: exp_value = 17'd36516;
                8'd217: exp_value = 17'd36417;
                8'd218: exp_value = 17'd36319;
                8'd219: exp_value = 17'd36221;
                8'd220: exp_value = 17'd36123;
                8'd221: exp_value = 17'd36025;
                8'd222: exp_value = 17'd35928;
                8'd223: exp_value = 17'd35831;
                8'd224: exp_value = 17'd35734;
                8'd225: exp_value = 17'd35637;
                8'd226: exp_value = 17'd35541;
                8'd227: exp_value = 17'd35445;
                8'd228: exp_value = 17'd35349;
                8'd229: exp_value = 17'd35253;
                8'd230: exp_value = 17'd35158;
                8'd231: exp_value = 17'd35063;
                8'd232: exp_value = 17'd34968;
                8'd233: exp_value = 17'd34874;
                8'd234: exp_value = 17'd34779;
                8'd235: exp_value = 17'd34685;
                8'd236: exp_value = 17'd34591;
                8'd237: exp_value = 17'd34498;
                8'd238: exp_value = 17'd34405;
                8'd239: exp_value = 17'd34312;
                8'd240: exp_value = 17'd34219;
                8'd241: exp_value = 17'd34126;
                8'd242: exp_value = 17'd34034;
                8'd243: exp_value = 17'd33942;
                8'd244: exp_value = 17'd33850;
                8'd245: exp_value = 17'd33759;
                8'd246: exp_value = 17'd33667;
                8'd247: exp_value = 17'd33576;
                8'd248: exp_value = 17'd33486;
                8'd249: exp_value = 17'd33395;
                8'd250: exp_value = 17'd33305;
                8'd251: exp_value = 17'd33215;
                8'd252: exp_value = 17'd33125;
                8'd253: exp_value = 17'd33035;
                8'd254: exp_value = 17'd32946;
                8'd255: exp_value = 17'd32857;
            default: exp_value = 17'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        exp_held  <= exp_value;
        exp_shift <= decay[20:16];
        exp_kill  <= (decay[32:16] >= 17'd17);
    end

    always_ff @(posedge clk) begin
        if (exp_kill) begin
            density <= 17'd0;
        end else begin
            density <= exp_held >> exp_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Density delay to the reciprocal of its bin
    // ------------------------------------------------------------------------

    logic [16:0] density_delay [DELAY];

    always_ff @(posedge clk) begin
        density_delay[0] <= density;
        for (int i = 1; i < DELAY; i++) begin
            density_delay[i] <= density_delay[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Responsibility
    // ------------------------------------------------------------------------

    logic [25:0] resp_low;
    logic [24:0] resp_high;
    logic [4:0]  resp_exp_a;
    logic [33:0] resp_prod;
    logic [4:0]  resp_exp_b;
    logic [32:0] resp_shifted;
    logic [16:0] resp;

    always_ff @(posedge clk) begin
        resp_low   <= density_delay[DELAY-1] * recip[8:0];
        resp_high  <= density_delay[DELAY-1] * recip[16:9];
        resp_exp_a <= recip_exp;
    end

    always_ff @(posedge clk) begin
        resp_prod  <= {8'd0, resp_low} + {resp_high, 9'd0};
        resp_exp_b <= resp_exp_a;
    end

    assign resp_shifted = resp_prod[32:0] >> resp_exp_b;

    always_ff @(posedge clk) begin
        if (resp_shifted > 33'd65536) begin
            resp <= 17'd65536;
        end else begin
            resp <= resp_shifted[16:0];
        end
    end

    // ------------------------------------------------------------------------
    // Share of the bin count
    // ------------------------------------------------------------------------

    logic [31:0] count_held;
    logic [40:0] share_low;
    logic [39:0] share_high;
    logic [48:0] share_prod;
    logic [31:0] share;

    always_ff @(posedge clk) begin
        if (count_valid) begin
            count_held <= count;
        end
    end

    always_ff @(posedge clk) begin
        share_low  <= count_held * resp[8:0];
        share_high <= count_held * resp[16:9];
    end

    assign share_prod = {8'd0, share_low} + {share_high, 9'd0};

    always_ff @(posedge clk) begin
        share <= share_prod[47:16];
    end

    // ------------------------------------------------------------------------
    // Running sums
    // ------------------------------------------------------------------------

    // T is the running share, U the running sum of T and V that of U, each
    // lagging one bin. The M-step forms S1 and S2 from them.
    logic [37:0] sum_t [SLOTS];
    logic [43:0] sum_u [SLOTS];
    logic [49:0] sum_v [SLOTS];

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (acc_valid && acc_slot == SLOT_BITS'(s)) begin
                if (acc_first) begin
                    sum_t[s] <= {6'd0, share};
                    sum_u[s] <= 44'd0;
                    sum_v[s] <= 50'd0;
                end else begin
                    sum_t[s] <= sum_t[s] + {6'd0, share};
                    sum_u[s] <= sum_u[s] + {6'd0, sum_t[s]};
                    sum_v[s] <= sum_v[s] + {6'd0, sum_u[s]};
                end
            end
        end
    end

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            acc_s0[s*38 +: 38] = sum_t[s];
            acc_u[s*44 +: 44]  = sum_u[s];
            acc_v[s*50 +: 50]  = sum_v[s];
        end
    end

endmodule
