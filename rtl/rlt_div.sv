// ============================================================================
// rlt_div.sv : pipelined reciprocal and base-2 logarithm
// ============================================================================

module rlt_div (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [49:0] in_x,
    output logic        out_valid,
    output logic [16:0] out_recip,
    output logic [5:0]  out_exp,
    output logic [21:0] out_log
);

    // ------------------------------------------------------------------------
    // Stage 1: normalize
    // ------------------------------------------------------------------------

    logic [5:0]  lead;
    logic [49:0] aligned;
    logic        s1_valid;
    logic [15:0] s1_mant;
    logic [5:0]  s1_exp;

    // Leading one by a tree of pair merges, six levels of OR and select
    function automatic logic [5:0] leading_one(input logic [63:0] value);
        logic       found [64];
        logic [5:0] where [64];
        for (int i = 0; i < 64; i++) begin
            found[i] = value[i];
            where[i] = 6'd0;
        end
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                where[i] = found[2*i+1] ? (where[2*i+1] | 6'(1 << level)) : where[2*i];
                found[i] = found[2*i+1] | found[2*i];
            end
        end
        return where[0];
    endfunction

    assign lead = leading_one({14'd0, in_x});

    assign aligned = in_x << (6'd49 - lead);

    always_ff @(posedge clk) begin
        s1_mant <= aligned[49:34];
        s1_exp  <= lead;
    end

    // ------------------------------------------------------------------------
    // Stage 2: segment table
    // ------------------------------------------------------------------------

    // 128 linear segments over the mantissa. The line lies within one of
    // floor(2^31 / m) everywhere, so a single correction step makes it exact.
    logic [15:0] seg_base;
    logic [8:0]  seg_slope;
    logic        s2_valid;
    logic [15:0] s2_base;
    logic [8:0]  s2_slope;
    logic [15:0] s2_mant;
    logic [5:0]  s2_exp;

    always_comb begin
        case (s1_mant[14:8])
                7'd0  : seg_base = 16'd65535;
                7'd1  : seg_base = 16'd65026;
                7'd2  : seg_base = 16'd64526;
                7'd3  : seg_base = 16'd64034;
                7'd4  : seg_base = 16'd63549;
                7'd5  : seg_base = 16'd63071;
                7'd6  : seg_base = 16'd62600;
                7'd7  : seg_base = 16'd62136;
                7'd8  : seg_base = 16'd61679;
                7'd9  : seg_base = 16'd61229;
                7'd10 : seg_base = 16'd60786;
                7'd11 : seg_base = 16'd60348;
                7'd12 : seg_base = 16'd59917;
                7'd13 : seg_base = 16'd59492;
                7'd14 : seg_base = 16'd59073;
                7'd15 : seg_base = 16'd58660;
                7'd16 : seg_base = 16'd58253;
                7'd17 : seg_base = 16'd57851;
                7'd18 : seg_base = 16'd57455;
                7'd19 : seg_base = 16'd57064;
                7'd20 : seg_base = 16'd56678;
                7'd21 : seg_base = 16'd56298;
                7'd22 : seg_base = 16'd55923;
                7'd23 : seg_base = 16'd55552;
                7'd24 : seg_base = 16'd55187;
                7'd25 : seg_base = 16'd54826;
                7'd26 : seg_base = 16'd54470;
                7'd27 : seg_base = 16'd54119;
                7'd28 : seg_base = 16'd53772;
                7'd29 : seg_base = 16'd53429;
                7'd30 : seg_base = 16'd53091;
                7'd31 : seg_base = 16'd52757;
                7'd32 : seg_base = 16'd52427;
                7'd33 : seg_base = 16'd52102;
                7'd34 : seg_base = 16'd51780;
                7'd35 : seg_base = 16'd51462;
                7'd36 : seg_base = 16'd51149;
                7'd37 : seg_base = 16'd50839;
                7'd38 : seg_base = 16'd50532;
                7'd39 : seg_base = 16'd50230;
                7'd40 : seg_base = 16'd49931;
                7'd41 : seg_base = 16'd49635;
                7'd42 : seg_base = 16'd49343;
                7'd43 : seg_base = 16'd49055;
                7'd44 : seg_base = 16'd48769;
                7'd45 : seg_base = 16'd48488;
                7'd46 : seg_base = 16'd48209;
                7'd47 : seg_base = 16'd47933;
                7'd48 : seg_base = 16'd47661;
                7'd49 : seg_base = 16'd47392;
                7'd50 : seg_base = 16'd47126;
                7'd51 : seg_base = 16'd46862;
                7'd52 : seg_base = 16'd46602;
                7'd53 : seg_base = 16'd46344;
                7'd54 : seg_base = 16'd46090;
                7'd55 : seg_base = 16'd45838;
                7'd56 : seg_base = 16'd45589;
                7'd57 : seg_base = 16'd45342;
                7'd58 : seg_base = 16'd45099;
                7'd59 : seg_base = 16'd44857;
                7'd60 : seg_base = 16'd44619;
                7'd61 : seg_base = 16'd44383;
                7'd62 : seg_base = 16'd44149;
                7'd63 : seg_base = 16'd43918;
                7'd64 : seg_base = 16'd43689;
                7'd65 : seg_base = 16'd43463;
                7'd66 : seg_base = 16'd43239;
                7'd67 : seg_base = 16'd43017;
                7'd68 : seg_base = 16'd42798;
                7'd69 : seg_base = 16'd42580;
                7'd70 : seg_base = 16'd42365;
                7'd71 : seg_base = 16'd42152;
                7'd72 : seg_base = 16'd41942;
                7'd73 : seg_base = 16'd41733;
                7'd74 : seg_base = 16'd41526;
                7'd75 : seg_base = 16'd41322;
                7'd76 : seg_base = 16'd41119;
                7'd77 : seg_base = 16'd40919;
                7'd78 : seg_base = 16'd40720;
                7'd79 : seg_base = 16'd40523;
                7'd80 : seg_base = 16'd40328;
                7'd81 : seg_base = 16'd40135;
                7'd82 : seg_base = 16'd39944;
                7'd83 : seg_base = 16'd39755;
                7'd84 : seg_base = 16'd39567;
                7'd85 : seg_base = 16'd39382;
                7'd86 : seg_base = 16'd39198;
                7'd87 : seg_base = 16'd39015;
                7'd88 : seg_base = 16'd38835;
                7'd89 : seg_base = 16'd38656;
                7'd90 : seg_base = 16'd38478;
                7'd91 : seg_base = 16'd38303;
                7'd92 : seg_base = 16'd38129;
                7'd93 : seg_base = 16'd37956;
                7'd94 : seg_base = 16'd37785;
                7'd95 : seg_base = 16'd37616;
                7'd96 : seg_base = 16'd37448;
                7'd97 : seg_base = 16'd37281;
                7'd98 : seg_base = 16'd37116;
                7'd99 : seg_base = 16'd36953;
                7'd100: seg_base = 16'd36791;
                7'd101: seg_base = 16'd36630;
                7'd102: seg_base = 16'd36471;
                7'd103: seg_base = 16'd36313;
                7'd104: seg_base = 16'd36156;
                7'd105: seg_base = 16'd36001;
                7'd106: seg_base = 16'd35847;
                7'd107: seg_base = 16'd35695;
                7'd108: seg_base = 16'd35543;
                7'd109: seg_base = 16'd35393;
                7'd110: seg_base = 16'd35245;
                7'd111: seg_base = 16'd35097;
                7'd112: seg_base = 16'd34951;
                7'd113: seg_base = 16'd34806;
                7'd114: seg_base = 16'd34662;
                7'd115: seg_base = 16'd34520;
                7'd116: seg_base = 16'd34378;
                7'd117: seg_base = 16'd34238;
                7'd118: seg_base = 16'd34099;
                7'd119: seg_base = 16'd33960;
                7'd120: seg_base = 16'd33824;
                7'd121: seg_base = 16'd33688;
                7'd122: seg_base = 16'd33553;
                7'd123: seg_base = 16'd33419;
                7'd124: seg_base = 16'd33287;
                7'd125: seg_base = 16'd33155;
                7'd126: seg_base = 16'd33025;
                7'd127: seg_base = 16'd32895;
            default: seg_base = 16'd0;
        endcase
    end

    always_comb begin
        case (s1_mant[14:8])
                7'd0  : seg_slope = 9'd508;
                7'd1  : seg_slope = 9'd499;
                7'd2  : seg_slope = 9'd492;
                7'd3  : seg_slope = 9'd485;
                7'd4  : seg_slope = 9'd478;
                7'd5  : seg_slope = 9'd470;
                7'd6  : seg_slope = 9'd463;
                7'd7  : seg_slope = 9'd457;
                7'd8  : seg_slope = 9'd450;
                7'd9  : seg_slope = 9'd444;
                7'd10 : seg_slope = 9'd437;
                7'd11 : seg_slope = 9'd430;
                7'd12 : seg_slope = 9'd424;
                7'd13 : seg_slope = 9'd418;
                7'd14 : seg_slope = 9'd412;
                7'd15 : seg_slope = 9'd406;
                7'd16 : seg_slope = 9'd401;
                7'd17 : seg_slope = 9'd395;
                7'd18 : seg_slope = 9'd390;
                7'd19 : seg_slope = 9'd384;
                7'd20 : seg_slope = 9'd379;
                7'd21 : seg_slope = 9'd376;
                7'd22 : seg_slope = 9'd370;
                7'd23 : seg_slope = 9'd364;
                7'd24 : seg_slope = 9'd360;
                7'd25 : seg_slope = 9'd355;
                7'd26 : seg_slope = 9'd352;
                7'd27 : seg_slope = 9'd347;
                7'd28 : seg_slope = 9'd342;
                7'd29 : seg_slope = 9'd338;
                7'd30 : seg_slope = 9'd333;
                7'd31 : seg_slope = 9'd330;
                7'd32 : seg_slope = 9'd324;
                7'd33 : seg_slope = 9'd321;
                7'd34 : seg_slope = 9'd318;
                7'd35 : seg_slope = 9'd314;
                7'd36 : seg_slope = 9'd310;
                7'd37 : seg_slope = 9'd306;
                7'd38 : seg_slope = 9'd301;
                7'd39 : seg_slope = 9'd300;
                7'd40 : seg_slope = 9'd296;
                7'd41 : seg_slope = 9'd292;
                7'd42 : seg_slope = 9'd288;
                7'd43 : seg_slope = 9'd286;
                7'd44 : seg_slope = 9'd282;
                7'd45 : seg_slope = 9'd278;
                7'd46 : seg_slope = 9'd276;
                7'd47 : seg_slope = 9'd272;
                7'd48 : seg_slope = 9'd269;
                7'd49 : seg_slope = 9'd267;
                7'd50 : seg_slope = 9'd263;
                7'd51 : seg_slope = 9'd260;
                7'd52 : seg_slope = 9'd258;
                7'd53 : seg_slope = 9'd254;
                7'd54 : seg_slope = 9'd251;
                7'd55 : seg_slope = 9'd249;
                7'd56 : seg_slope = 9'd247;
                7'd57 : seg_slope = 9'd244;
                7'd58 : seg_slope = 9'd242;
                7'd59 : seg_slope = 9'd238;
                7'd60 : seg_slope = 9'd235;
                7'd61 : seg_slope = 9'd234;
                7'd62 : seg_slope = 9'd231;
                7'd63 : seg_slope = 9'd229;
                7'd64 : seg_slope = 9'd226;
                7'd65 : seg_slope = 9'd224;
                7'd66 : seg_slope = 9'd222;
                7'd67 : seg_slope = 9'd220;
                7'd68 : seg_slope = 9'd218;
                7'd69 : seg_slope = 9'd215;
                7'd70 : seg_slope = 9'd213;
                7'd71 : seg_slope = 9'd210;
                7'd72 : seg_slope = 9'd208;
                7'd73 : seg_slope = 9'd207;
                7'd74 : seg_slope = 9'd204;
                7'd75 : seg_slope = 9'd203;
                7'd76 : seg_slope = 9'd200;
                7'd77 : seg_slope = 9'd198;
                7'd78 : seg_slope = 9'd197;
                7'd79 : seg_slope = 9'd195;
                7'd80 : seg_slope = 9'd192;
                7'd81 : seg_slope = 9'd191;
                7'd82 : seg_slope = 9'd189;
                7'd83 : seg_slope = 9'd188;
                7'd84 : seg_slope = 9'd185;
                7'd85 : seg_slope = 9'd185;
                7'd86 : seg_slope = 9'd183;
                7'd87 : seg_slope = 9'd180;
                7'd88 : seg_slope = 9'd178;
                7'd89 : seg_slope = 9'd178;
                7'd90 : seg_slope = 9'd175;
                7'd91 : seg_slope = 9'd175;
                7'd92 : seg_slope = 9'd173;
                7'd93 : seg_slope = 9'd171;
                7'd94 : seg_slope = 9'd169;
                7'd95 : seg_slope = 9'd167;
                7'd96 : seg_slope = 9'd167;
                7'd97 : seg_slope = 9'd165;
                7'd98 : seg_slope = 9'd163;
                7'd99 : seg_slope = 9'd162;
                7'd100: seg_slope = 9'd161;
                7'd101: seg_slope = 9'd159;
                7'd102: seg_slope = 9'd158;
                7'd103: seg_slope = 9'd157;
                7'd104: seg_slope = 9'd155;
                7'd105: seg_slope = 9'd154;
                7'd106: seg_slope = 9'd152;
                7'd107: seg_slope = 9'd152;
                7'd108: seg_slope = 9'd149;
                7'd109: seg_slope = 9'd148;
                7'd110: seg_slope = 9'd148;
                7'd111: seg_slope = 9'd146;
                7'd112: seg_slope = 9'd145;
                7'd113: seg_slope = 9'd144;
                7'd114: seg_slope = 9'd142;
                7'd115: seg_slope = 9'd142;
                7'd116: seg_slope = 9'd140;
                7'd117: seg_slope = 9'd140;
                7'd118: seg_slope = 9'd139;
                7'd119: seg_slope = 9'd136;
                7'd120: seg_slope = 9'd135;
                7'd121: seg_slope = 9'd135;
                7'd122: seg_slope = 9'd134;
                7'd123: seg_slope = 9'd132;
                7'd124: seg_slope = 9'd132;
                7'd125: seg_slope = 9'd130;
                7'd126: seg_slope = 9'd130;
                7'd127: seg_slope = 9'd128;
            default: seg_slope = 9'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        s2_base  <= seg_base;
        s2_slope <= seg_slope;
        s2_mant  <= s1_mant;
        s2_exp   <= s1_exp;
    end

    // ------------------------------------------------------------------------
    // Stage 3: interpolate
    // ------------------------------------------------------------------------

    logic [16:0] slope_term;
    logic        s3_valid;
    logic [15:0] s3_guess;
    logic [15:0] s3_mant;
    logic [5:0]  s3_exp;

    assign slope_term = s2_slope * s2_mant[7:0];

    always_ff @(posedge clk) begin
        s3_guess <= s2_base - 16'(slope_term[16:8]);
        s3_mant  <= s2_mant;
        s3_exp   <= s2_exp;
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5: remainder
    // ------------------------------------------------------------------------

    // Only the low 18 bits of guess * mant are formed. The remainder
    // 2^31 - guess * mant lies in [-mant, 2 mant), which 18 bits hold exactly.
    logic        s4_valid;
    logic [17:0] s4_prod_low;
    logic [8:0]  s4_prod_high;
    logic [15:0] s4_guess;
    logic [15:0] s4_mant;
    logic [5:0]  s4_exp;
    logic [17:0] prod_sum;
    logic        s5_valid;
    logic [17:0] s5_rem;
    logic [15:0] s5_guess;
    logic [15:0] s5_mant;
    logic [5:0]  s5_exp;

    always_ff @(posedge clk) begin
        s4_prod_low  <= 18'(s3_guess * s3_mant[8:0]);
        s4_prod_high <= 9'(s3_guess * s3_mant[15:9]);
        s4_guess     <= s3_guess;
        s4_mant      <= s3_mant;
        s4_exp       <= s3_exp;
    end

    assign prod_sum = s4_prod_low + {s4_prod_high, 9'd0};

    always_ff @(posedge clk) begin
        s5_rem   <= 18'd0 - prod_sum;
        s5_guess <= s4_guess;
        s5_mant  <= s4_mant;
        s5_exp   <= s4_exp;
    end

    // ------------------------------------------------------------------------
    // Stage 6: correction and logarithm
    // ------------------------------------------------------------------------

    logic [15:0] log_frac;
    logic [16:0] quotient;

    always_comb begin
        case (s5_mant[14:7])
                8'd0  : log_frac = 16'd0;
                8'd1  : log_frac = 16'd369;
                8'd2  : log_frac = 16'd736;
                8'd3  : log_frac = 16'd1102;
                8'd4  : log_frac = 16'd1466;
                8'd5  : log_frac = 16'd1829;
                8'd6  : log_frac = 16'd2190;
                8'd7  : log_frac = 16'd2551;
                8'd8  : log_frac = 16'd2909;
                8'd9  : log_frac = 16'd3267;
                8'd10 : log_frac = 16'd3623;
                8'd11 : log_frac = 16'd3978;
                8'd12 : log_frac = 16'd4331;
                8'd13 : log_frac = 16'd4683;
                8'd14 : log_frac = 16'd5034;
                8'd15 : log_frac = 16'd5384;
                8'd16 : log_frac = 16'd5732;
                8'd17 : log_frac = 16'd6079;
                8'd18 : log_frac = 16'd6425;
                8'd19 : log_frac = 16'd6769;
                8'd20 : log_frac = 16'd7112;
                8'd21 : log_frac = 16'd7454;
                8'd22 : log_frac = 16'd7795;
                8'd23 : log_frac = 16'd8134;
                8'd24 : log_frac = 16'd8473;
                8'd25 : log_frac = 16'd8810;
                8'd26 : log_frac = 16'd9146;
                8'd27 : log_frac = 16'd9480;
                8'd28 : log_frac = 16'd9814;
                8'd29 : log_frac = 16'd10146;
                8'd30 : log_frac = 16'd10477;
                8'd31 : log_frac = 16'd10807;
                8'd32 : log_frac = 16'd11136;
                8'd33 : log_frac = 16'd11464;
                8'd34 : log_frac = 16'd11791;
                8'd35 : log_frac = 16'd12116;
                8'd36 : log_frac = 16'd12440;
                8'd37 : log_frac = 16'd12764;
                8'd38 : log_frac = 16'd13086;
                8'd39 : log_frac = 16'd13407;
                8'd40 : log_frac = 16'd13727;
                8'd41 : log_frac = 16'd14046;
                8'd42 : log_frac = 16'd14363;
                8'd43 : log_frac = 16'd14680;
                8'd44 : log_frac = 16'd14996;
                8'd45 : log_frac = 16'd15310;
                8'd46 : log_frac = 16'd15624;
                8'd47 : log_frac = 16'd15937;
                8'd48 : log_frac = 16'd16248;
                8'd49 : log_frac = 16'd16559;
                8'd50 : log_frac = 16'd16868;
                8'd51 : log_frac = 16'd17177;
                8'd52 : log_frac = 16'd17484;
                8'd53 : log_frac = 16'd17791;
                8'd54 : log_frac = 16'd18096;
                8'd55 : log_frac = 16'd18401;
                8'd56 : log_frac = 16'd18704;
                8'd57 : log_frac = 16'd19007;
                8'd58 : log_frac = 16'd19308;
                8'd59 : log_frac = 16'd19609;
                8'd60 : log_frac = 16'd19909;
                8'd61 : log_frac = 16'd20207;
                8'd62 : log_frac = 16'd20505;
                8'd63 : log_frac = 16'd20802;
                8'd64 : log_frac = 16'd21098;
                8'd65 : log_frac = 16'd21393;
                8'd66 : log_frac = 16'd21687;
                8'd67 : log_frac = 16'd21980;
                8'd68 : log_frac = 16'd22272;
                8'd69 : log_frac = 16'd22564;
                8'd70 : log_frac = 16'd22854;
                8'd71 : log_frac = 16'd23144;
                8'd72 : log_frac = 16'd23433;
                8'd73 : log_frac = 16'd23720;
                8'd74 : log_frac = 16'd24007;
                8'd75 : log_frac = 16'd24293;
                8'd76 : log_frac = 16'd24579;
                8'd77 : log_frac = 16'd24863;
                8'd78 : log_frac = 16'd25146;
                8'd79 : log_frac = 16'd25429;
                8'd80 : log_frac = 16'd25711;
                8'd81 : log_frac = 16'd25992;
                8'd82 : log_frac = 16'd26272;
                8'd83 : log_frac = 16'd26551;
                8'd84 : log_frac = 16'd26830;
                8'd85 : log_frac = 16'd27108;
                8'd86 : log_frac = 16'd27384;
                8'd87 : log_frac = 16'd27660;
                8'd88 : log_frac = 16'd27936;
                8'd89 : log_frac = 16'd28210;
                8'd90 : log_frac = 16'd28484;
                8'd91 : log_frac = 16'd28757;
                8'd92 : log_frac = 16'd29029;
                8'd93 : log_frac = 16'd29300;
                8'd94 : log_frac = 16'd29571;
                8'd95 : log_frac = 16'd29840;
                8'd96 : log_frac = 16'd30109;
                8'd97 : log_frac = 16'd30378;
                8'd98 : log_frac = 16'd30645;
                8'd99 : log_frac = 16'd30912;
                8'd100: log_frac = 16'd31178;
                8'd101: log_frac = 16'd31443;
                8'd102: log_frac = 16'd31707;
                8'd103: log_frac = 16'd31971;
                8'd104: log_frac = 16'd32234;
                8'd105: log_frac = 16'd32496;
                8'd106: log_frac = 16'd32758;
                8'd107: log_frac = 16'd33019;
                8'd108: log_frac = 16'd33279;
                8'd109: log_frac = 16'd33538;
                8'd110: log_frac = 16'd33797;
                8'd111: log_frac = 16'd34055;
                8'd112: log_frac = 16'd34312;
                8'd113: log_frac = 16'd34569;
                8'd114: log_frac = 16'd34825;
                8'd115: log_frac = 16'd35080;
                8'd116: log_frac = 16'd35334;
                8'd117: log_frac = 16'd35588;
                8'd118: log_frac = 16'd35841;
                8'd119: log_frac = 16'd36094;
                8'd120: log_frac = 16'd36346;
                8'd121: log_frac = 16'd36597;
                8'd122: log_frac = 16'd36847;
                8'd123: log_frac = 16'd37097;
                8'd124: log_frac = 16'd37346;
                8'd125: log_frac = 16'd37595;
                8'd126: log_frac = 16'd37842;
                8'd127: log_frac = 16'd38090;
                8'd128: log_frac = 16'd38336;
                8'd129: log_frac = 16'd38582;
                8'd130: log_frac = 16'd38827;
                8'd131: log_frac = 16'd39072;
                8'd132: log_frac = 16'd39316;
                8'd133: log_frac = 16'd39559;
                8'd134: log_frac = 16'd39802;
                8'd135: log_frac = 16'd40044;
                8'd136: log_frac = 16'd40286;
                8'd137: log_frac = 16'd40527;
                8'd138: log_frac = 16'd40767;
                8'd139: log_frac = 16'd41006;
                8'd140: log_frac = 16'd41246;
                8'd141: log_frac = 16'd41484;
                8'd142: log_frac = 16'd41722;
                8'd143: log_frac = 16'd41959;
                8'd144: log_frac = 16'd42196;
                8'd145: log_frac = 16'd42432;
                8'd146: log_frac = 16'd42667;
                8'd147: log_frac = 16'd42902;
                8'd148: log_frac = 16'd43137;
                8'd149: log_frac = 16'd43370;
                8'd150: log_frac = 16'd43603;
                8'd151: log_frac = 16'd43836;
                8'd152: log_frac = 16'd44068;
                8'd153: log_frac = 16'd44300;
                8'd154: log_frac = 16'd44530;
                8'd155: log_frac = 16'd44761;
                8'd156: log_frac = 16'd44990;
                8'd157: log_frac = 16'd45220;
                8'd158: log_frac = 16'd45448;
                8'd159: log_frac = 16'd45676;
                8'd160: log_frac = 16'd45904;
                8'd161: log_frac = 16'd46131;
                8'd162: log_frac = 16'd46357;
                8'd163: log_frac = 16'd46583;
                8'd164: log_frac = 16'd46809;
                8'd165: log_frac = 16'd47034;
                8'd166: log_frac = 16'd47258;
                8'd167: log_frac = 16'd47482;
                8'd168: log_frac = 16'd47705;
                8'd169: log_frac = 16'd47928;
                8'd170: log_frac = 16'd48150;
                8'd171: log_frac = 16'd48372;
                8'd172: log_frac = 16'd48593;
                8'd173: log_frac = 16'd48813;
                8'd174: log_frac = 16'd49034;
                8'd175: log_frac = 16'd49253;
                8'd176: log_frac = 16'd49472;
                8'd177: log_frac = 16'd49691;
                8'd178: log_frac = 16'd49909;
                8'd179: log_frac = 16'd50127;
                8'd180: log_frac = 16'd50344;
                8'd181: log_frac = 16'd50560;
                8'd182: log_frac = 16'd50776;
                8'd183: log_frac = 16'd50992;
                8'd184: log_frac = 16'd51207;
                8'd185: log_frac = 16'd51422;
                8'd186: log_frac = 16'd51636;
                8'd187: log_frac = 16'd51850;
                8'd188: log_frac = 16'd52063;
                8'd189: log_frac = 16'd52276;
                8'd190: log_frac = 16'd52488;
                8'd191: log_frac = 16'd52700;
                8'd192: log_frac = 16'd52911;
                8'd193: log_frac = 16'd53122;
                8'd194: log_frac = 16'd53332;
                8'd195: log_frac = 16'd53542;
                8'd196: log_frac = 16'd53751;
                8'd197: log_frac = 16'd53960;
                8'd198: log_frac = 16'd54169;
                8'd199: log_frac = 16'd54377;
                8'd200: log_frac = 16'd54584;
                8'd201: log_frac = 16'd54791;
                8'd202: log_frac = 16'd54998;
                8'd203: log_frac = 16'd55204;
                8'd204: log_frac = 16'd55410;
                8'd205: log_frac = 16'd55615;
                8'd206: log_frac = 16'd55820;
                8'd207: log_frac = 16'd56025;
                8'd208: log_frac = 16'd56229;
                8'd209: log_frac = 16'd56432;
                8'd210: log_frac = 16'd56635;
                8'd211: log_frac = 16'd56838;
                8'd212: log_frac = 16'd57040;
                8'd213: log_frac = 16'd57242;
                8'd214: log_frac = 16'd57443;
                8'd215: log_frac = 16'd57644;
                8'd216: log_frac = 16'd57845;
                8'd217: log_frac = 16'd58045;
                8'd218: log_frac = 16'd58245;
                8'd219: log_frac = 16'd58444;
                8'd220: log_frac = 16'd58643;
                8'd221: log_frac = 16'd58841;
                8'd222: log_frac = 16'd59039;
                8'd223: log_frac = 16'd59237;
                8'd224: log_frac = 16'd59434;
                8'd225: log_frac = 16'd59631;
                8'd226: log_frac = 16'd59827;
                8'd227: log_frac = 16'd60023;
                8'd228: log_frac = 16'd60219;
                8'd229: log_frac = 16'd60414;
                8'd230: log_frac = 16'd60609;
                8'd231: log_frac = 16'd60803;
                8'd232: log_frac = 16'd60997;
                8'd233: log_frac = 16'd61190;
                8'd234: log_frac = 16'd61384;
                8'd235: log_frac = 16'd61576;
                8'd236: log_frac = 16'd61769;
                8'd237: log_frac = 16'd61961;
                8'd238: log_frac = 16'd62152;
                8'd239: log_frac = 16'd62343;
                8'd240: log_frac = 16'd62534;
                8'd241: log_frac = 16'd62725;
                8'd242: log_frac = 16'd62915;
                8'd243: log_frac = 16'd63104;
                8'd244: log_frac = 16'd63294;
                8'd245: log_frac = 16'd63483;
                8'd246: log_frac = 16'd63671;
                8'd247: log_frac = 16'd63859;
                8'd248: log_frac = 16'd64047;
                8'd249: log_frac = 16'd64234;
                8'd250: log_frac = 16'd64421;
                8'd251: log_frac = 16'd64608;
                8'd252: log_frac = 16'd64794;
                8'd253: log_frac = 16'd64980;
                8'd254: log_frac = 16'd65166;
                8'd255: log_frac = 16'd65351;
            default: log_frac = 16'd0;
        endcase
    end

    always_comb begin
        if (s5_rem[17]) begin
            quotient = {1'b0, s5_guess} - 17'd1;
        end else if (s5_rem[16:0] >= {1'b0, s5_mant}) begin
            quotient = {1'b0, s5_guess} + 17'd1;
        end else begin
            quotient = {1'b0, s5_guess};
        end
    end

    // Results are held until the next operand completes, so the lanes can
    // use one reciprocal over all slots of a bin.
    always_ff @(posedge clk) begin
        if (s5_valid) begin
            out_recip <= quotient;
            out_exp   <= s5_exp;
            out_log   <= {s5_exp, log_frac};
        end
    end

    // ------------------------------------------------------------------------
    // Valid chain
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid  <= 1'b0;
            s2_valid  <= 1'b0;
            s3_valid  <= 1'b0;
            s4_valid  <= 1'b0;
            s5_valid  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid  <= in_valid;
            s2_valid  <= s1_valid;
            s3_valid  <= s2_valid;
            s4_valid  <= s3_valid;
            s5_valid  <= s4_valid;
            out_valid <= s5_valid;
        end
    end

endmodule
