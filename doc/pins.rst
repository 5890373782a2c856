.. Generated file: written by scripts/pin_table.tcl (make pin_table) from 6_final.odb; do not edit.

+-------+----------------------+-------+--------------------+------+
| Edge  | Port                 | Layer | Position (um)      | Pins |
+=======+======================+=======+====================+======+
| north | ``srs_tdata[*]``     | M5    | 237.420 to 250.476 | 128  |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tlast``        | M5    | 249.804            | 1    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tready``       | M5    | 245.196            | 1    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tuser[*]``     | M5    | 249.900 to 250.380 | 6    |
+-------+----------------------+-------+--------------------+------+
| north | ``srs_tvalid``       | M5    | 241.356            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tdata[*]``    | M5    | 86.892 to 99.084   | 128  |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tlast``       | M5    | 246.828            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tready``      | M5    | 247.884            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tuser[*]``    | M5    | 247.308 to 247.788 | 6    |
+-------+----------------------+-------+--------------------+------+
| south | ``pred_tvalid``      | M5    | 240.492            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_ready``        | M5    | 247.212            | 1    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_user[*]``      | M5    | 247.020 to 247.116 | 2    |
+-------+----------------------+-------+--------------------+------+
| south | ``req_valid``        | M5    | 246.924            | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``axil_clk``         | M4    | 72.588             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``axil_rst_n``       | M4    | 67.500             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``clk``              | M4    | 73.356             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``rst_n``            | M4    | 64.812             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_araddr[*]`` | M4    | 71.052 to 74.700   | 12   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arprot[*]`` | M4    | 73.740 to 74.604   | 3    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arready``   | M4    | 71.340             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_arvalid``   | M4    | 70.956             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awaddr[*]`` | M4    | 67.980 to 74.412   | 12   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awprot[*]`` | M4    | 73.548 to 74.124   | 3    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awready``   | M4    | 70.380             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_awvalid``   | M4    | 70.092             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bready``    | M4    | 69.324             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bresp[*]``  | M4    | 14.988 to 71.532   | 2    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_bvalid``    | M4    | 69.228             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rdata[*]``  | M4    | 47.628 to 68.172   | 32   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rready``    | M4    | 69.708             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rresp[*]``  | M4    | 50.316 to 50.412   | 2    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_rvalid``    | M4    | 69.900             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wdata[*]``  | M4    | 63.084 to 74.988   | 32   |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wready``    | M4    | 70.284             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wstrb[*]``  | M4    | 69.132 to 74.796   | 4    |
+-------+----------------------+-------+--------------------+------+
| west  | ``s_axil_wvalid``    | M4    | 70.188             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_en``          | M4    | 73.932             | 1    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_in[*]``       | M4    | 1.932 to 60.876    | 8    |
+-------+----------------------+-------+--------------------+------+
| west  | ``scan_out[*]``      | M4    | 17.100 to 72.012   | 8    |
+-------+----------------------+-------+--------------------+------+
