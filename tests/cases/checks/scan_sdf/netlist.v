module chenille_chip (clk,
    irq,
    pix_clk,
    pix_frame_start,
    pix_line_start,
    pix_valid,
    res_clk,
    res_ready,
    res_valid,
    rst_n,
    scan_en,
    spi_cs_n,
    spi_miso,
    spi_mosi,
    spi_sclk,
    test_mode,
    pix_data,
    res_data);
 input clk;
 output irq;
 input pix_clk;
 input pix_frame_start;
 input pix_line_start;
 input pix_valid;
 output res_clk;
 input res_ready;
 output res_valid;
 input rst_n;
 input scan_en;
 input spi_cs_n;
 output spi_miso;
 input spi_mosi;
 input spi_sclk;
 input test_mode;
 input [15:0] pix_data;
 output [15:0] res_data;

 wire clock;
 wire tie_low;
 wire \u_chain0.first ;
 wire \u_chain1.first ;
 wire \u_chain2.first ;
 wire \u_chain3.first ;
 wire \u_chain4.first ;
 wire \u_chain5.first ;
 wire \u_chain6.first ;
 wire \u_chain7.first ;

 sg13g2_buf_16 clock_root (.A(clk),
    .X(clock));
 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 \u_chain0.first_reg  (.Q(\u_chain0.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain0.second_reg  (.Q(res_data[0]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain0.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.first_reg  (.Q(\u_chain1.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain1.second_reg  (.Q(res_data[1]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain1.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.first_reg  (.Q(\u_chain2.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain2.second_reg  (.Q(res_data[2]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain2.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.first_reg  (.Q(\u_chain3.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[3]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain3.second_reg  (.Q(res_data[3]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain3.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain4.first_reg  (.Q(\u_chain4.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[4]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain4.second_reg  (.Q(res_data[4]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain4.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain5.first_reg  (.Q(\u_chain5.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[5]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain5.second_reg  (.Q(res_data[5]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain5.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain6.first_reg  (.Q(\u_chain6.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[6]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain6.second_reg  (.Q(res_data[6]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain6.first ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain7.first_reg  (.Q(\u_chain7.first ),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(pix_data[7]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_chain7.second_reg  (.Q(res_data[7]),
    .CLK(clock),
    .D(tie_low),
    .RESET_B(rst_n),
    .SCD(\u_chain7.first ),
    .SCE(scan_en));
endmodule
