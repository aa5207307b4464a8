.. This file is written by scripts/integration_tables.tcl. Edit the script, not the table.

The table is generated from the final database of run F10 by
``scripts/integration_tables.tcl``. Positions are pin centres in um from the
block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - Pin
     - Edge
     - Layer
     - Direction
     - x (um)
     - y (um)
   * - ``md_data[0]``
     - west
     - M4
     - input
     - 0.042
     - 95.676
   * - ``md_data[49]``
     - west
     - M4
     - input
     - 0.042
     - 95.772
   * - ``md_data[51]``
     - west
     - M4
     - input
     - 0.042
     - 95.868
   * - ``md_data[43]``
     - west
     - M4
     - input
     - 0.042
     - 95.964
   * - ``md_data[31]``
     - west
     - M4
     - input
     - 0.042
     - 96.060
   * - ``md_data[25]``
     - west
     - M4
     - input
     - 0.042
     - 96.156
   * - ``md_data[7]``
     - west
     - M4
     - input
     - 0.042
     - 96.252
   * - ``md_data[4]``
     - west
     - M4
     - input
     - 0.042
     - 96.348
   * - ``md_data[42]``
     - west
     - M4
     - input
     - 0.042
     - 96.444
   * - ``md_data[35]``
     - west
     - M4
     - input
     - 0.042
     - 96.540
   * - ``md_data[29]``
     - west
     - M4
     - input
     - 0.042
     - 96.636
   * - ``md_data[22]``
     - west
     - M4
     - input
     - 0.042
     - 96.732
   * - ``md_data[11]``
     - west
     - M4
     - input
     - 0.042
     - 96.828
   * - ``md_data[57]``
     - west
     - M4
     - input
     - 0.042
     - 96.924
   * - ``md_data[48]``
     - west
     - M4
     - input
     - 0.042
     - 97.020
   * - ``md_data[3]``
     - west
     - M4
     - input
     - 0.042
     - 97.116
   * - ``md_data[30]``
     - west
     - M4
     - input
     - 0.042
     - 97.212
   * - ``md_data[26]``
     - west
     - M4
     - input
     - 0.042
     - 97.308
   * - ``md_data[21]``
     - west
     - M4
     - input
     - 0.042
     - 97.404
   * - ``md_data[17]``
     - west
     - M4
     - input
     - 0.042
     - 97.500
   * - ``md_data[12]``
     - west
     - M4
     - input
     - 0.042
     - 97.596
   * - ``md_ready``
     - west
     - M4
     - output
     - 0.042
     - 97.692
   * - ``md_data[6]``
     - west
     - M4
     - input
     - 0.042
     - 97.788
   * - ``md_data[56]``
     - west
     - M4
     - input
     - 0.042
     - 97.884
   * - ``md_data[52]``
     - west
     - M4
     - input
     - 0.042
     - 97.980
   * - ``md_data[19]``
     - west
     - M4
     - input
     - 0.042
     - 98.076
   * - ``md_data[45]``
     - west
     - M4
     - input
     - 0.042
     - 98.172
   * - ``md_data[41]``
     - west
     - M4
     - input
     - 0.042
     - 98.268
   * - ``md_data[38]``
     - west
     - M4
     - input
     - 0.042
     - 98.364
   * - ``md_data[34]``
     - west
     - M4
     - input
     - 0.042
     - 98.460
   * - ``md_data[15]``
     - west
     - M4
     - input
     - 0.042
     - 98.556
   * - ``md_data[27]``
     - west
     - M4
     - input
     - 0.042
     - 98.652
   * - ``md_data[23]``
     - west
     - M4
     - input
     - 0.042
     - 98.748
   * - ``md_data[1]``
     - west
     - M4
     - input
     - 0.042
     - 98.844
   * - ``md_data[16]``
     - west
     - M4
     - input
     - 0.042
     - 98.940
   * - ``md_data[14]``
     - west
     - M4
     - input
     - 0.042
     - 99.036
   * - ``md_data[10]``
     - west
     - M4
     - input
     - 0.042
     - 99.132
   * - ``md_data[36]``
     - west
     - M4
     - input
     - 0.042
     - 99.228
   * - ``md_data[13]``
     - west
     - M4
     - input
     - 0.042
     - 99.324
   * - ``md_data[8]``
     - west
     - M4
     - input
     - 0.042
     - 99.420
   * - ``md_data[58]``
     - west
     - M4
     - input
     - 0.042
     - 99.516
   * - ``md_data[44]``
     - west
     - M4
     - input
     - 0.042
     - 99.612
   * - ``md_data[18]``
     - west
     - M4
     - input
     - 0.042
     - 99.708
   * - ``md_data[40]``
     - west
     - M4
     - input
     - 0.042
     - 99.804
   * - ``md_data[20]``
     - west
     - M4
     - input
     - 0.042
     - 99.900
   * - ``md_data[47]``
     - west
     - M4
     - input
     - 0.042
     - 99.996
   * - ``md_data[24]``
     - west
     - M4
     - input
     - 0.042
     - 100.092
   * - ``md_valid``
     - west
     - M4
     - input
     - 0.042
     - 100.188
   * - ``md_data[55]``
     - west
     - M4
     - input
     - 0.042
     - 100.284
   * - ``md_data[53]``
     - west
     - M4
     - input
     - 0.042
     - 100.380
   * - ``md_data[28]``
     - west
     - M4
     - input
     - 0.042
     - 100.476
   * - ``md_data[2]``
     - west
     - M4
     - input
     - 0.042
     - 100.572
   * - ``md_data[9]``
     - west
     - M4
     - input
     - 0.042
     - 100.668
   * - ``md_data[37]``
     - west
     - M4
     - input
     - 0.042
     - 100.764
   * - ``md_data[32]``
     - west
     - M4
     - input
     - 0.042
     - 100.860
   * - ``md_data[33]``
     - west
     - M4
     - input
     - 0.042
     - 100.956
   * - ``md_data[54]``
     - west
     - M4
     - input
     - 0.042
     - 101.052
   * - ``md_data[46]``
     - west
     - M4
     - input
     - 0.042
     - 101.148
   * - ``md_data[5]``
     - west
     - M4
     - input
     - 0.042
     - 101.244
   * - ``md_data[39]``
     - west
     - M4
     - input
     - 0.042
     - 101.340
   * - ``md_data[50]``
     - west
     - M4
     - input
     - 0.042
     - 101.436
   * - ``md_data[63]``
     - west
     - M4
     - input
     - 0.042
     - 197.052
   * - ``md_data[62]``
     - west
     - M4
     - input
     - 0.042
     - 197.148
   * - ``md_data[61]``
     - west
     - M4
     - input
     - 0.042
     - 197.244
   * - ``md_data[60]``
     - west
     - M4
     - input
     - 0.042
     - 197.340
   * - ``md_data[59]``
     - west
     - M4
     - input
     - 0.042
     - 197.436
   * - ``scan_in[0]``
     - south
     - M5
     - input
     - 1.116
     - 0.042
   * - ``scan_in[1]``
     - south
     - M5
     - input
     - 1.212
     - 0.042
   * - ``scan_in[2]``
     - south
     - M5
     - input
     - 1.308
     - 0.042
   * - ``scan_in[3]``
     - south
     - M5
     - input
     - 1.404
     - 0.042
   * - ``scan_in[4]``
     - south
     - M5
     - input
     - 1.500
     - 0.042
   * - ``scan_in[5]``
     - south
     - M5
     - input
     - 1.596
     - 0.042
   * - ``scan_in[6]``
     - south
     - M5
     - input
     - 1.692
     - 0.042
   * - ``scan_in[7]``
     - south
     - M5
     - input
     - 1.788
     - 0.042
   * - ``scan_en``
     - south
     - M5
     - input
     - 26.460
     - 0.042
   * - ``scan_out[7]``
     - south
     - M5
     - output
     - 26.556
     - 0.042
   * - ``scan_out[6]``
     - south
     - M5
     - output
     - 26.652
     - 0.042
   * - ``scan_out[5]``
     - south
     - M5
     - output
     - 26.748
     - 0.042
   * - ``scan_out[4]``
     - south
     - M5
     - output
     - 26.844
     - 0.042
   * - ``scan_out[3]``
     - south
     - M5
     - output
     - 26.940
     - 0.042
   * - ``scan_out[2]``
     - south
     - M5
     - output
     - 27.036
     - 0.042
   * - ``scan_out[1]``
     - south
     - M5
     - output
     - 27.132
     - 0.042
   * - ``scan_out[0]``
     - south
     - M5
     - output
     - 27.228
     - 0.042
   * - ``core_clk``
     - south
     - M5
     - input
     - 44.124
     - 0.042
   * - ``axi_clk``
     - south
     - M5
     - input
     - 75.420
     - 0.042
   * - ``core_rst_n``
     - south
     - M5
     - input
     - 75.516
     - 0.042
   * - ``axi_rst_n``
     - south
     - M5
     - input
     - 75.612
     - 0.042
   * - ``axil_araddr[0]``
     - south
     - M5
     - input
     - 100.764
     - 0.042
   * - ``axil_araddr[1]``
     - south
     - M5
     - input
     - 100.860
     - 0.042
   * - ``axil_awaddr[0]``
     - south
     - M5
     - input
     - 100.956
     - 0.042
   * - ``axil_awaddr[1]``
     - south
     - M5
     - input
     - 101.052
     - 0.042
   * - ``axil_wvalid``
     - south
     - M5
     - input
     - 123.996
     - 0.042
   * - ``axil_wdata[29]``
     - south
     - M5
     - input
     - 124.092
     - 0.042
   * - ``axil_wdata[28]``
     - south
     - M5
     - input
     - 124.188
     - 0.042
   * - ``axil_wdata[26]``
     - south
     - M5
     - input
     - 124.284
     - 0.042
   * - ``axil_wdata[25]``
     - south
     - M5
     - input
     - 124.380
     - 0.042
   * - ``axil_wdata[3]``
     - south
     - M5
     - input
     - 124.476
     - 0.042
   * - ``axil_wdata[4]``
     - south
     - M5
     - input
     - 124.572
     - 0.042
   * - ``axil_wdata[18]``
     - south
     - M5
     - input
     - 124.668
     - 0.042
   * - ``axil_wdata[11]``
     - south
     - M5
     - input
     - 124.764
     - 0.042
   * - ``axil_wdata[10]``
     - south
     - M5
     - input
     - 124.860
     - 0.042
   * - ``axil_wdata[17]``
     - south
     - M5
     - input
     - 124.956
     - 0.042
   * - ``axil_rready``
     - south
     - M5
     - input
     - 125.052
     - 0.042
   * - ``axil_wdata[31]``
     - south
     - M5
     - input
     - 125.148
     - 0.042
   * - ``axil_rdata[3]``
     - south
     - M5
     - output
     - 125.244
     - 0.042
   * - ``axil_wdata[14]``
     - south
     - M5
     - input
     - 125.340
     - 0.042
   * - ``axil_wdata[7]``
     - south
     - M5
     - input
     - 125.436
     - 0.042
   * - ``axil_rdata[7]``
     - south
     - M5
     - output
     - 125.532
     - 0.042
   * - ``axil_rdata[28]``
     - south
     - M5
     - output
     - 125.628
     - 0.042
   * - ``axil_rdata[24]``
     - south
     - M5
     - output
     - 125.724
     - 0.042
   * - ``axil_rdata[29]``
     - south
     - M5
     - output
     - 125.820
     - 0.042
   * - ``axil_wdata[22]``
     - south
     - M5
     - input
     - 125.916
     - 0.042
   * - ``axil_rdata[20]``
     - south
     - M5
     - output
     - 126.012
     - 0.042
   * - ``axil_rdata[19]``
     - south
     - M5
     - output
     - 126.108
     - 0.042
   * - ``axil_rdata[31]``
     - south
     - M5
     - output
     - 126.204
     - 0.042
   * - ``axil_wdata[15]``
     - south
     - M5
     - input
     - 126.300
     - 0.042
   * - ``axil_rdata[15]``
     - south
     - M5
     - output
     - 126.396
     - 0.042
   * - ``axil_rdata[14]``
     - south
     - M5
     - output
     - 126.492
     - 0.042
   * - ``axil_rdata[4]``
     - south
     - M5
     - output
     - 126.588
     - 0.042
   * - ``axil_wdata[6]``
     - south
     - M5
     - input
     - 126.684
     - 0.042
   * - ``axil_rdata[17]``
     - south
     - M5
     - output
     - 126.780
     - 0.042
   * - ``axil_rdata[0]``
     - south
     - M5
     - output
     - 126.876
     - 0.042
   * - ``axil_bresp[1]``
     - south
     - M5
     - output
     - 126.972
     - 0.042
   * - ``axil_wdata[24]``
     - south
     - M5
     - input
     - 127.068
     - 0.042
   * - ``axil_bready``
     - south
     - M5
     - input
     - 127.164
     - 0.042
   * - ``axil_rdata[8]``
     - south
     - M5
     - output
     - 127.260
     - 0.042
   * - ``axil_rdata[11]``
     - south
     - M5
     - output
     - 127.356
     - 0.042
   * - ``axil_awaddr[8]``
     - south
     - M5
     - input
     - 127.452
     - 0.042
   * - ``axil_wdata[8]``
     - south
     - M5
     - input
     - 127.548
     - 0.042
   * - ``axil_rresp[0]``
     - south
     - M5
     - output
     - 127.644
     - 0.042
   * - ``axil_rdata[25]``
     - south
     - M5
     - output
     - 127.740
     - 0.042
   * - ``axil_awaddr[2]``
     - south
     - M5
     - input
     - 127.836
     - 0.042
   * - ``axil_awaddr[11]``
     - south
     - M5
     - input
     - 127.932
     - 0.042
   * - ``axil_wstrb[0]``
     - south
     - M5
     - input
     - 128.028
     - 0.042
   * - ``axil_arready``
     - south
     - M5
     - output
     - 128.124
     - 0.042
   * - ``axil_araddr[9]``
     - south
     - M5
     - input
     - 128.220
     - 0.042
   * - ``axil_araddr[8]``
     - south
     - M5
     - input
     - 128.316
     - 0.042
   * - ``axil_araddr[6]``
     - south
     - M5
     - input
     - 128.412
     - 0.042
   * - ``axil_araddr[5]``
     - south
     - M5
     - input
     - 128.508
     - 0.042
   * - ``axil_rdata[2]``
     - south
     - M5
     - output
     - 128.604
     - 0.042
   * - ``axil_wdata[13]``
     - south
     - M5
     - input
     - 128.700
     - 0.042
   * - ``axil_araddr[11]``
     - south
     - M5
     - input
     - 128.796
     - 0.042
   * - ``axil_rdata[26]``
     - south
     - M5
     - output
     - 128.892
     - 0.042
   * - ``axil_wdata[20]``
     - south
     - M5
     - input
     - 128.988
     - 0.042
   * - ``axil_arvalid``
     - south
     - M5
     - input
     - 129.084
     - 0.042
   * - ``axil_awaddr[3]``
     - south
     - M5
     - input
     - 129.180
     - 0.042
   * - ``axil_awaddr[7]``
     - south
     - M5
     - input
     - 129.276
     - 0.042
   * - ``axil_awvalid``
     - south
     - M5
     - input
     - 129.372
     - 0.042
   * - ``axil_wstrb[1]``
     - south
     - M5
     - input
     - 129.468
     - 0.042
   * - ``axil_rdata[12]``
     - south
     - M5
     - output
     - 129.564
     - 0.042
   * - ``axil_rdata[16]``
     - south
     - M5
     - output
     - 129.660
     - 0.042
   * - ``axil_rdata[1]``
     - south
     - M5
     - output
     - 129.756
     - 0.042
   * - ``axil_rdata[23]``
     - south
     - M5
     - output
     - 129.852
     - 0.042
   * - ``axil_rdata[27]``
     - south
     - M5
     - output
     - 129.948
     - 0.042
   * - ``axil_bresp[0]``
     - south
     - M5
     - output
     - 130.044
     - 0.042
   * - ``axil_awaddr[6]``
     - south
     - M5
     - input
     - 130.140
     - 0.042
   * - ``axil_rdata[9]``
     - south
     - M5
     - output
     - 130.236
     - 0.042
   * - ``axil_rvalid``
     - south
     - M5
     - output
     - 130.332
     - 0.042
   * - ``axil_wdata[12]``
     - south
     - M5
     - input
     - 130.428
     - 0.042
   * - ``axil_wdata[16]``
     - south
     - M5
     - input
     - 130.524
     - 0.042
   * - ``axil_rdata[6]``
     - south
     - M5
     - output
     - 130.620
     - 0.042
   * - ``axil_wdata[23]``
     - south
     - M5
     - input
     - 130.716
     - 0.042
   * - ``axil_wdata[21]``
     - south
     - M5
     - input
     - 130.812
     - 0.042
   * - ``axil_wdata[30]``
     - south
     - M5
     - input
     - 130.908
     - 0.042
   * - ``axil_wdata[5]``
     - south
     - M5
     - input
     - 131.004
     - 0.042
   * - ``axil_wdata[9]``
     - south
     - M5
     - input
     - 131.100
     - 0.042
   * - ``axil_wstrb[2]``
     - south
     - M5
     - input
     - 131.196
     - 0.042
   * - ``axil_araddr[2]``
     - south
     - M5
     - input
     - 131.292
     - 0.042
   * - ``axil_wdata[27]``
     - south
     - M5
     - input
     - 131.388
     - 0.042
   * - ``axil_awaddr[10]``
     - south
     - M5
     - input
     - 131.484
     - 0.042
   * - ``axil_awaddr[5]``
     - south
     - M5
     - input
     - 131.580
     - 0.042
   * - ``axil_awready``
     - south
     - M5
     - output
     - 131.676
     - 0.042
   * - ``axil_bvalid``
     - south
     - M5
     - output
     - 131.772
     - 0.042
   * - ``axil_rdata[13]``
     - south
     - M5
     - output
     - 131.868
     - 0.042
   * - ``axil_rdata[18]``
     - south
     - M5
     - output
     - 131.964
     - 0.042
   * - ``axil_rdata[22]``
     - south
     - M5
     - output
     - 132.060
     - 0.042
   * - ``axil_rdata[30]``
     - south
     - M5
     - output
     - 132.156
     - 0.042
   * - ``axil_wdata[0]``
     - south
     - M5
     - input
     - 132.252
     - 0.042
   * - ``axil_wdata[1]``
     - south
     - M5
     - input
     - 132.348
     - 0.042
   * - ``axil_wdata[2]``
     - south
     - M5
     - input
     - 132.444
     - 0.042
   * - ``axil_wready``
     - south
     - M5
     - output
     - 132.540
     - 0.042
   * - ``axil_araddr[4]``
     - south
     - M5
     - input
     - 132.636
     - 0.042
   * - ``axil_awaddr[4]``
     - south
     - M5
     - input
     - 132.732
     - 0.042
   * - ``axil_rdata[10]``
     - south
     - M5
     - output
     - 132.828
     - 0.042
   * - ``axil_rdata[21]``
     - south
     - M5
     - output
     - 132.924
     - 0.042
   * - ``axil_rdata[5]``
     - south
     - M5
     - output
     - 133.020
     - 0.042
   * - ``axil_wdata[19]``
     - south
     - M5
     - input
     - 133.116
     - 0.042
   * - ``axil_wstrb[3]``
     - south
     - M5
     - input
     - 133.212
     - 0.042
   * - ``axil_awaddr[9]``
     - south
     - M5
     - input
     - 133.308
     - 0.042
   * - ``axil_rresp[1]``
     - south
     - M5
     - output
     - 133.404
     - 0.042
   * - ``axil_araddr[7]``
     - south
     - M5
     - input
     - 133.500
     - 0.042
   * - ``axil_araddr[3]``
     - south
     - M5
     - input
     - 133.596
     - 0.042
   * - ``axil_araddr[10]``
     - south
     - M5
     - input
     - 133.692
     - 0.042
   * - ``col_tdata[4]``
     - east
     - M4
     - output
     - 257.592
     - 97.116
   * - ``col_tdata[41]``
     - east
     - M4
     - output
     - 257.592
     - 97.212
   * - ``col_tdata[44]``
     - east
     - M4
     - output
     - 257.592
     - 97.308
   * - ``col_tdata[73]``
     - east
     - M4
     - output
     - 257.592
     - 97.404
   * - ``col_tdata[120]``
     - east
     - M4
     - output
     - 257.592
     - 97.500
   * - ``col_tdata[39]``
     - east
     - M4
     - output
     - 257.592
     - 97.596
   * - ``col_tdata[62]``
     - east
     - M4
     - output
     - 257.592
     - 97.692
   * - ``col_tdata[99]``
     - east
     - M4
     - output
     - 257.592
     - 97.788
   * - ``col_tdata[105]``
     - east
     - M4
     - output
     - 257.592
     - 97.884
   * - ``col_tdata[97]``
     - east
     - M4
     - output
     - 257.592
     - 97.980
   * - ``col_tdata[59]``
     - east
     - M4
     - output
     - 257.592
     - 98.076
   * - ``col_tdata[33]``
     - east
     - M4
     - output
     - 257.592
     - 98.172
   * - ``col_tdata[0]``
     - east
     - M4
     - output
     - 257.592
     - 98.268
   * - ``col_tdata[57]``
     - east
     - M4
     - output
     - 257.592
     - 98.364
   * - ``col_tdata[84]``
     - east
     - M4
     - output
     - 257.592
     - 98.460
   * - ``col_tdata[27]``
     - east
     - M4
     - output
     - 257.592
     - 98.556
   * - ``col_tdata[1]``
     - east
     - M4
     - output
     - 257.592
     - 98.652
   * - ``col_tdata[82]``
     - east
     - M4
     - output
     - 257.592
     - 98.748
   * - ``col_tdata[22]``
     - east
     - M4
     - output
     - 257.592
     - 98.844
   * - ``col_req_flow[3]``
     - east
     - M4
     - input
     - 257.592
     - 98.940
   * - ``col_req_flow[2]``
     - east
     - M4
     - input
     - 257.592
     - 99.036
   * - ``col_req_valid``
     - east
     - M4
     - input
     - 257.592
     - 99.132
   * - ``col_tdata[91]``
     - east
     - M4
     - output
     - 257.592
     - 99.228
   * - ``col_tdata[60]``
     - east
     - M4
     - output
     - 257.592
     - 99.324
   * - ``col_tdata[55]``
     - east
     - M4
     - output
     - 257.592
     - 99.420
   * - ``col_tdata[127]``
     - east
     - M4
     - output
     - 257.592
     - 99.516
   * - ``col_tdata[30]``
     - east
     - M4
     - output
     - 257.592
     - 99.612
   * - ``col_tdata[66]``
     - east
     - M4
     - output
     - 257.592
     - 99.708
   * - ``col_tdata[16]``
     - east
     - M4
     - output
     - 257.592
     - 99.804
   * - ``col_tdata[68]``
     - east
     - M4
     - output
     - 257.592
     - 99.900
   * - ``col_req_flow[5]``
     - east
     - M4
     - input
     - 257.592
     - 99.996
   * - ``col_tdata[126]``
     - east
     - M4
     - output
     - 257.592
     - 100.092
   * - ``col_tdata[14]``
     - east
     - M4
     - output
     - 257.592
     - 100.188
   * - ``col_tdata[64]``
     - east
     - M4
     - output
     - 257.592
     - 100.284
   * - ``col_tdata[21]``
     - east
     - M4
     - output
     - 257.592
     - 100.380
   * - ``col_tdata[110]``
     - east
     - M4
     - output
     - 257.592
     - 100.476
   * - ``col_req_flow[9]``
     - east
     - M4
     - input
     - 257.592
     - 100.572
   * - ``col_tdata[121]``
     - east
     - M4
     - output
     - 257.592
     - 100.668
   * - ``col_tdata[36]``
     - east
     - M4
     - output
     - 257.592
     - 100.764
   * - ``col_tdata[8]``
     - east
     - M4
     - output
     - 257.592
     - 100.860
   * - ``col_tdata[43]``
     - east
     - M4
     - output
     - 257.592
     - 100.956
   * - ``col_tdata[47]``
     - east
     - M4
     - output
     - 257.592
     - 101.052
   * - ``col_tvalid``
     - east
     - M4
     - output
     - 257.592
     - 101.148
   * - ``col_tdata[52]``
     - east
     - M4
     - output
     - 257.592
     - 101.244
   * - ``col_tdata[54]``
     - east
     - M4
     - output
     - 257.592
     - 101.340
   * - ``col_tdata[86]``
     - east
     - M4
     - output
     - 257.592
     - 101.436
   * - ``col_tdata[75]``
     - east
     - M4
     - output
     - 257.592
     - 101.532
   * - ``col_tdata[101]``
     - east
     - M4
     - output
     - 257.592
     - 101.628
   * - ``col_tdata[17]``
     - east
     - M4
     - output
     - 257.592
     - 101.724
   * - ``col_tdata[119]``
     - east
     - M4
     - output
     - 257.592
     - 101.820
   * - ``col_tdata[65]``
     - east
     - M4
     - output
     - 257.592
     - 101.916
   * - ``col_tdata[6]``
     - east
     - M4
     - output
     - 257.592
     - 102.012
   * - ``col_tdata[69]``
     - east
     - M4
     - output
     - 257.592
     - 102.108
   * - ``col_tlast``
     - east
     - M4
     - output
     - 257.592
     - 102.204
   * - ``col_tdata[72]``
     - east
     - M4
     - output
     - 257.592
     - 102.300
   * - ``col_tdata[123]``
     - east
     - M4
     - output
     - 257.592
     - 102.396
   * - ``col_tdata[76]``
     - east
     - M4
     - output
     - 257.592
     - 102.492
   * - ``col_tdata[116]``
     - east
     - M4
     - output
     - 257.592
     - 102.588
   * - ``col_tdata[7]``
     - east
     - M4
     - output
     - 257.592
     - 102.684
   * - ``col_tdata[49]``
     - east
     - M4
     - output
     - 257.592
     - 102.780
   * - ``col_tdata[83]``
     - east
     - M4
     - output
     - 257.592
     - 102.876
   * - ``col_tdata[24]``
     - east
     - M4
     - output
     - 257.592
     - 102.972
   * - ``col_tdata[87]``
     - east
     - M4
     - output
     - 257.592
     - 103.068
   * - ``col_tdata[2]``
     - east
     - M4
     - output
     - 257.592
     - 103.164
   * - ``col_tdata[13]``
     - east
     - M4
     - output
     - 257.592
     - 103.260
   * - ``col_tdata[35]``
     - east
     - M4
     - output
     - 257.592
     - 103.356
   * - ``col_tdata[94]``
     - east
     - M4
     - output
     - 257.592
     - 103.452
   * - ``col_tdata[108]``
     - east
     - M4
     - output
     - 257.592
     - 103.548
   * - ``col_tdata[118]``
     - east
     - M4
     - output
     - 257.592
     - 103.644
   * - ``col_tdata[46]``
     - east
     - M4
     - output
     - 257.592
     - 103.740
   * - ``col_tready``
     - east
     - M4
     - input
     - 257.592
     - 103.836
   * - ``col_tdata[104]``
     - east
     - M4
     - output
     - 257.592
     - 103.932
   * - ``col_req_flow[4]``
     - east
     - M4
     - input
     - 257.592
     - 104.028
   * - ``col_req_flow[7]``
     - east
     - M4
     - input
     - 257.592
     - 104.124
   * - ``col_tdata[61]``
     - east
     - M4
     - output
     - 257.592
     - 104.220
   * - ``col_tdata[100]``
     - east
     - M4
     - output
     - 257.592
     - 104.316
   * - ``col_tdata[103]``
     - east
     - M4
     - output
     - 257.592
     - 104.412
   * - ``col_tdata[71]``
     - east
     - M4
     - output
     - 257.592
     - 104.508
   * - ``col_tdata[109]``
     - east
     - M4
     - output
     - 257.592
     - 104.604
   * - ``col_tdata[111]``
     - east
     - M4
     - output
     - 257.592
     - 104.700
   * - ``col_tdata[114]``
     - east
     - M4
     - output
     - 257.592
     - 104.796
   * - ``col_tdata[117]``
     - east
     - M4
     - output
     - 257.592
     - 104.892
   * - ``col_tdata[11]``
     - east
     - M4
     - output
     - 257.592
     - 104.988
   * - ``col_tdata[77]``
     - east
     - M4
     - output
     - 257.592
     - 105.084
   * - ``col_tdata[98]``
     - east
     - M4
     - output
     - 257.592
     - 105.180
   * - ``col_tdata[124]``
     - east
     - M4
     - output
     - 257.592
     - 105.276
   * - ``col_tdata[15]``
     - east
     - M4
     - output
     - 257.592
     - 105.372
   * - ``col_tdata[18]``
     - east
     - M4
     - output
     - 257.592
     - 105.468
   * - ``col_tdata[12]``
     - east
     - M4
     - output
     - 257.592
     - 105.564
   * - ``col_tdata[23]``
     - east
     - M4
     - output
     - 257.592
     - 105.660
   * - ``col_tdata[26]``
     - east
     - M4
     - output
     - 257.592
     - 105.756
   * - ``col_tdata[28]``
     - east
     - M4
     - output
     - 257.592
     - 105.852
   * - ``col_tdata[29]``
     - east
     - M4
     - output
     - 257.592
     - 105.948
   * - ``col_tdata[122]``
     - east
     - M4
     - output
     - 257.592
     - 106.044
   * - ``col_tdata[37]``
     - east
     - M4
     - output
     - 257.592
     - 106.140
   * - ``col_tdata[31]``
     - east
     - M4
     - output
     - 257.592
     - 106.236
   * - ``col_tdata[42]``
     - east
     - M4
     - output
     - 257.592
     - 106.332
   * - ``col_tdata[20]``
     - east
     - M4
     - output
     - 257.592
     - 106.428
   * - ``col_tdata[40]``
     - east
     - M4
     - output
     - 257.592
     - 106.524
   * - ``col_tdata[50]``
     - east
     - M4
     - output
     - 257.592
     - 106.620
   * - ``col_tdata[53]``
     - east
     - M4
     - output
     - 257.592
     - 106.716
   * - ``col_tdata[56]``
     - east
     - M4
     - output
     - 257.592
     - 106.812
   * - ``col_tdata[5]``
     - east
     - M4
     - output
     - 257.592
     - 106.908
   * - ``col_tdata[3]``
     - east
     - M4
     - output
     - 257.592
     - 107.004
   * - ``col_tdata[67]``
     - east
     - M4
     - output
     - 257.592
     - 107.100
   * - ``col_tdata[48]``
     - east
     - M4
     - output
     - 257.592
     - 107.196
   * - ``col_tdata[74]``
     - east
     - M4
     - output
     - 257.592
     - 107.292
   * - ``col_tdata[78]``
     - east
     - M4
     - output
     - 257.592
     - 107.388
   * - ``col_tdata[81]``
     - east
     - M4
     - output
     - 257.592
     - 107.484
   * - ``col_tdata[85]``
     - east
     - M4
     - output
     - 257.592
     - 107.580
   * - ``col_tdata[89]``
     - east
     - M4
     - output
     - 257.592
     - 107.676
   * - ``col_tdata[92]``
     - east
     - M4
     - output
     - 257.592
     - 107.772
   * - ``col_tdata[96]``
     - east
     - M4
     - output
     - 257.592
     - 107.868
   * - ``col_tdata[9]``
     - east
     - M4
     - output
     - 257.592
     - 107.964
   * - ``col_req_flow[1]``
     - east
     - M4
     - input
     - 257.592
     - 108.060
   * - ``col_req_flow[6]``
     - east
     - M4
     - input
     - 257.592
     - 108.156
   * - ``col_tdata[90]``
     - east
     - M4
     - output
     - 257.592
     - 108.252
   * - ``col_tdata[102]``
     - east
     - M4
     - output
     - 257.592
     - 108.348
   * - ``col_tdata[106]``
     - east
     - M4
     - output
     - 257.592
     - 108.444
   * - ``col_tdata[10]``
     - east
     - M4
     - output
     - 257.592
     - 108.540
   * - ``col_tdata[112]``
     - east
     - M4
     - output
     - 257.592
     - 108.636
   * - ``col_tdata[113]``
     - east
     - M4
     - output
     - 257.592
     - 108.732
   * - ``col_tdata[34]``
     - east
     - M4
     - output
     - 257.592
     - 108.828
   * - ``col_tdata[45]``
     - east
     - M4
     - output
     - 257.592
     - 108.924
   * - ``col_tdata[51]``
     - east
     - M4
     - output
     - 257.592
     - 109.020
   * - ``col_tdata[58]``
     - east
     - M4
     - output
     - 257.592
     - 109.116
   * - ``col_tdata[63]``
     - east
     - M4
     - output
     - 257.592
     - 109.212
   * - ``col_tdata[70]``
     - east
     - M4
     - output
     - 257.592
     - 109.308
   * - ``col_tdata[79]``
     - east
     - M4
     - output
     - 257.592
     - 109.404
   * - ``col_tdata[80]``
     - east
     - M4
     - output
     - 257.592
     - 109.500
   * - ``col_tdata[95]``
     - east
     - M4
     - output
     - 257.592
     - 109.596
   * - ``col_tdata[107]``
     - east
     - M4
     - output
     - 257.592
     - 109.692
   * - ``col_tdata[115]``
     - east
     - M4
     - output
     - 257.592
     - 109.788
   * - ``col_tdata[125]``
     - east
     - M4
     - output
     - 257.592
     - 109.884
   * - ``col_tdata[19]``
     - east
     - M4
     - output
     - 257.592
     - 109.980
   * - ``col_tdata[25]``
     - east
     - M4
     - output
     - 257.592
     - 110.076
   * - ``col_tdata[38]``
     - east
     - M4
     - output
     - 257.592
     - 110.172
   * - ``col_tdata[88]``
     - east
     - M4
     - output
     - 257.592
     - 110.268
   * - ``col_req_ready``
     - east
     - M4
     - output
     - 257.592
     - 110.364
   * - ``col_tdata[32]``
     - east
     - M4
     - output
     - 257.592
     - 110.460
   * - ``col_tdata[93]``
     - east
     - M4
     - output
     - 257.592
     - 110.556
   * - ``col_req_flow[8]``
     - east
     - M4
     - input
     - 257.592
     - 110.652
   * - ``col_req_flow[0]``
     - east
     - M4
     - input
     - 257.592
     - 110.748
