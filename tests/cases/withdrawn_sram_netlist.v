module x; RM_IHPSG13_2P_1024x32_c2_bm_bist u (); endmodule
