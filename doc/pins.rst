.. Generated from the LEF abstract zevio_tex.lef by scripts/pin_table.py (make pin-table).
   Do not edit by hand.

ZEVIO-TEX pins
==============

The block is 276.102 x 72.36 um. Centers are given in um from its lower-left
corner, the origin of the LEF abstract. Three or more consecutive bits of a bus
that lie on one edge and one layer at an even pitch take one row, with the
centers of the first and the last bit.

There are 382 signal pins: 164 north, 198 south, 20 west.

Signal pins
-----------

=====================  =========  ======  =====  =====  ==================================  =============  ==========
Pin                    Direction  Use     Edge   Layer  Center (um)                         Size (um)      Pitch (um)
=====================  =========  ======  =====  =====  ==================================  =============  ==========
``sts_data[0]``        output     signal  north  M5     92.844, 72.318                      0.024 x 0.084
``sts_data[11]``       output     signal  north  M5     92.94, 72.318                       0.024 x 0.084
``sts_data[2]``        output     signal  north  M5     93.036, 72.318                      0.024 x 0.084
``sts_data[4]``        output     signal  north  M5     93.132, 72.318                      0.024 x 0.084
``sts_data[6]``        output     signal  north  M5     93.228, 72.318                      0.024 x 0.084
``sts_data[8]``        output     signal  north  M5     93.324, 72.318                      0.024 x 0.084
``sts_data[1]``        output     signal  north  M5     93.42, 72.318                       0.024 x 0.084
``pkt_data[99]``       input      signal  north  M5     93.516, 72.318                      0.024 x 0.084
``sts_data[13]``       output     signal  north  M5     93.612, 72.318                      0.024 x 0.084
``pkt_data[98]``       input      signal  north  M5     93.708, 72.318                      0.024 x 0.084
``pkt_data[97]``       input      signal  north  M5     93.804, 72.318                      0.024 x 0.084
``sts_data[3]``        output     signal  north  M5     93.9, 72.318                        0.024 x 0.084
``pkt_data[96]``       input      signal  north  M5     93.996, 72.318                      0.024 x 0.084
``pkt_data[113:111]``  input      signal  north  M5     94.092, 72.318 to 94.284, 72.318    0.024 x 0.084  0.096
``sts_data[5]``        output     signal  north  M5     94.38, 72.318                       0.024 x 0.084
``sts_data[7]``        output     signal  north  M5     94.668, 72.318                      0.024 x 0.084
``sts_data[15]``       output     signal  north  M5     94.764, 72.318                      0.024 x 0.084
``sts_data[10]``       output     signal  north  M5     95.244, 72.318                      0.024 x 0.084
``sts_data[14]``       output     signal  north  M5     95.628, 72.318                      0.024 x 0.084
``sts_data[20]``       output     signal  north  M5     95.82, 72.318                       0.024 x 0.084
``sts_data[21]``       output     signal  north  M5     95.916, 72.318                      0.024 x 0.084
``sts_data[12]``       output     signal  north  M5     96.588, 72.318                      0.024 x 0.084
``sts_data[23]``       output     signal  north  M5     96.684, 72.318                      0.024 x 0.084
``sts_data[19]``       output     signal  north  M5     96.78, 72.318                       0.024 x 0.084
``sts_data[22]``       output     signal  north  M5     96.876, 72.318                      0.024 x 0.084
``sts_valid``          output     signal  north  M5     97.164, 72.318                      0.024 x 0.084
``sts_ready``          input      signal  north  M5     97.26, 72.318                       0.024 x 0.084
``sts_data[18]``       output     signal  north  M5     97.452, 72.318                      0.024 x 0.084
``sts_data[17]``       output     signal  north  M5     97.932, 72.318                      0.024 x 0.084
``pkt_data[6]``        input      signal  north  M5     100.908, 72.318                     0.024 x 0.084
``pkt_data[2]``        input      signal  north  M5     101.004, 72.318                     0.024 x 0.084
``pkt_data[4]``        input      signal  north  M5     101.1, 72.318                       0.024 x 0.084
``pkt_data[29]``       input      signal  north  M5     101.196, 72.318                     0.024 x 0.084
``pkt_data[24]``       input      signal  north  M5     101.292, 72.318                     0.024 x 0.084
``pkt_data[3]``        input      signal  north  M5     101.388, 72.318                     0.024 x 0.084
``sts_data[28]``       output     signal  north  M5     101.58, 72.318                      0.024 x 0.084
``pkt_data[14]``       input      signal  north  M5     101.868, 72.318                     0.024 x 0.084
``sts_data[29]``       output     signal  north  M5     101.964, 72.318                     0.024 x 0.084
``pkt_data[8]``        input      signal  north  M5     102.444, 72.318                     0.024 x 0.084
``sts_data[9]``        output     signal  north  M5     102.732, 72.318                     0.024 x 0.084
``pkt_data[25]``       input      signal  north  M5     102.828, 72.318                     0.024 x 0.084
``sts_data[30]``       output     signal  north  M5     102.924, 72.318                     0.024 x 0.084
``pkt_data[5]``        input      signal  north  M5     103.02, 72.318                      0.024 x 0.084
``pkt_data[27]``       input      signal  north  M5     103.116, 72.318                     0.024 x 0.084
``sts_data[25]``       output     signal  north  M5     103.212, 72.318                     0.024 x 0.084
``sts_data[26]``       output     signal  north  M5     103.308, 72.318                     0.024 x 0.084
``sts_data[16]``       output     signal  north  M5     103.404, 72.318                     0.024 x 0.084
``sts_data[24]``       output     signal  north  M5     103.5, 72.318                       0.024 x 0.084
``sts_data[31]``       output     signal  north  M5     103.596, 72.318                     0.024 x 0.084
``sts_data[27]``       output     signal  north  M5     103.692, 72.318                     0.024 x 0.084
``pkt_data[114]``      input      signal  north  M5     103.788, 72.318                     0.024 x 0.084
``pkt_data[7]``        input      signal  north  M5     103.884, 72.318                     0.024 x 0.084
``pkt_data[15]``       input      signal  north  M5     104.172, 72.318                     0.024 x 0.084
``pkt_data[10]``       input      signal  north  M5     104.268, 72.318                     0.024 x 0.084
``pkt_data[124]``      input      signal  north  M5     104.364, 72.318                     0.024 x 0.084
``pkt_data[19]``       input      signal  north  M5     104.46, 72.318                      0.024 x 0.084
``pkt_data[126]``      input      signal  north  M5     104.556, 72.318                     0.024 x 0.084
``pkt_data[127]``      input      signal  north  M5     104.652, 72.318                     0.024 x 0.084
``pkt_data[125]``      input      signal  north  M5     104.748, 72.318                     0.024 x 0.084
``pkt_ready``          output     signal  north  M5     104.94, 72.318                      0.024 x 0.084
``pkt_valid``          input      signal  north  M5     105.036, 72.318                     0.024 x 0.084
``pkt_data[13]``       input      signal  north  M5     105.132, 72.318                     0.024 x 0.084
``pkt_data[115]``      input      signal  north  M5     105.228, 72.318                     0.024 x 0.084
``pkt_data[12]``       input      signal  north  M5     105.324, 72.318                     0.024 x 0.084
``pkt_data[11]``       input      signal  north  M5     105.42, 72.318                      0.024 x 0.084
``pkt_data[16]``       input      signal  north  M5     105.516, 72.318                     0.024 x 0.084
``pkt_data[20]``       input      signal  north  M5     113.388, 72.318                     0.024 x 0.084
``pkt_data[18]``       input      signal  north  M5     131.628, 72.318                     0.024 x 0.084
``pkt_data[0]``        input      signal  north  M5     131.82, 72.318                      0.024 x 0.084
``pkt_data[28]``       input      signal  north  M5     133.068, 72.318                     0.024 x 0.084
``pkt_data[1]``        input      signal  north  M5     133.164, 72.318                     0.024 x 0.084
``pkt_data[26]``       input      signal  north  M5     133.452, 72.318                     0.024 x 0.084
``pkt_data[30]``       input      signal  north  M5     133.548, 72.318                     0.024 x 0.084
``pkt_data[35]``       input      signal  north  M5     133.644, 72.318                     0.024 x 0.084
``pkt_data[73]``       input      signal  north  M5     134.316, 72.318                     0.024 x 0.084
``pkt_data[17]``       input      signal  north  M5     134.412, 72.318                     0.024 x 0.084
``pkt_data[67]``       input      signal  north  M5     135.372, 72.318                     0.024 x 0.084
``pkt_data[32]``       input      signal  north  M5     135.468, 72.318                     0.024 x 0.084
``pkt_data[64]``       input      signal  north  M5     135.564, 72.318                     0.024 x 0.084
``pkt_data[38]``       input      signal  north  M5     136.812, 72.318                     0.024 x 0.084
``pkt_data[79]``       input      signal  north  M5     137.004, 72.318                     0.024 x 0.084
``pkt_data[39]``       input      signal  north  M5     137.292, 72.318                     0.024 x 0.084
``pkt_data[70]``       input      signal  north  M5     137.676, 72.318                     0.024 x 0.084
``pkt_data[77]``       input      signal  north  M5     137.772, 72.318                     0.024 x 0.084
``pkt_data[47]``       input      signal  north  M5     138.54, 72.318                      0.024 x 0.084
``pkt_data[74]``       input      signal  north  M5     138.636, 72.318                     0.024 x 0.084
``pkt_data[57]``       input      signal  north  M5     138.924, 72.318                     0.024 x 0.084
``pkt_data[78]``       input      signal  north  M5     139.308, 72.318                     0.024 x 0.084
``pkt_data[45]``       input      signal  north  M5     139.404, 72.318                     0.024 x 0.084
``pkt_data[23]``       input      signal  north  M5     139.5, 72.318                       0.024 x 0.084
``pkt_data[31]``       input      signal  north  M5     139.788, 72.318                     0.024 x 0.084
``pkt_data[59]``       input      signal  north  M5     139.98, 72.318                      0.024 x 0.084
``pkt_data[42]``       input      signal  north  M5     140.268, 72.318                     0.024 x 0.084
``pkt_data[41]``       input      signal  north  M5     140.46, 72.318                      0.024 x 0.084
``pkt_data[33]``       input      signal  north  M5     140.844, 72.318                     0.024 x 0.084
``pkt_data[9]``        input      signal  north  M5     141.036, 72.318                     0.024 x 0.084
``pkt_data[54]``       input      signal  north  M5     141.132, 72.318                     0.024 x 0.084
``pkt_data[46]``       input      signal  north  M5     141.708, 72.318                     0.024 x 0.084
``pkt_data[86]``       input      signal  north  M5     141.804, 72.318                     0.024 x 0.084
``pkt_data[56]``       input      signal  north  M5     142.476, 72.318                     0.024 x 0.084
``pkt_data[36]``       input      signal  north  M5     142.572, 72.318                     0.024 x 0.084
``pkt_data[50]``       input      signal  north  M5     143.436, 72.318                     0.024 x 0.084
``pkt_data[72]``       input      signal  north  M5     143.532, 72.318                     0.024 x 0.084
``pkt_data[82]``       input      signal  north  M5     169.26, 72.318                      0.024 x 0.084
``pkt_data[21]``       input      signal  north  M5     169.356, 72.318                     0.024 x 0.084
``pkt_data[80]``       input      signal  north  M5     169.452, 72.318                     0.024 x 0.084
``pkt_data[90]``       input      signal  north  M5     169.548, 72.318                     0.024 x 0.084
``pkt_data[22]``       input      signal  north  M5     169.644, 72.318                     0.024 x 0.084
``pkt_data[68]``       input      signal  north  M5     169.932, 72.318                     0.024 x 0.084
``pkt_data[88]``       input      signal  north  M5     170.028, 72.318                     0.024 x 0.084
``pkt_data[52]``       input      signal  north  M5     170.412, 72.318                     0.024 x 0.084
``pkt_data[65]``       input      signal  north  M5     170.604, 72.318                     0.024 x 0.084
``pkt_data[71]``       input      signal  north  M5     170.988, 72.318                     0.024 x 0.084
``pkt_data[61]``       input      signal  north  M5     171.18, 72.318                      0.024 x 0.084
``pkt_data[34]``       input      signal  north  M5     171.276, 72.318                     0.024 x 0.084
``pkt_data[37]``       input      signal  north  M5     171.468, 72.318                     0.024 x 0.084
``pkt_data[55]``       input      signal  north  M5     171.756, 72.318                     0.024 x 0.084
``pkt_data[66]``       input      signal  north  M5     172.236, 72.318                     0.024 x 0.084
``pkt_data[95]``       input      signal  north  M5     172.428, 72.318                     0.024 x 0.084
``pkt_data[75]``       input      signal  north  M5     172.62, 72.318                      0.024 x 0.084
``pkt_data[69]``       input      signal  north  M5     172.716, 72.318                     0.024 x 0.084
``pkt_data[91]``       input      signal  north  M5     173.004, 72.318                     0.024 x 0.084
``pkt_data[58]``       input      signal  north  M5     173.196, 72.318                     0.024 x 0.084
``pkt_data[51]``       input      signal  north  M5     173.388, 72.318                     0.024 x 0.084
``pkt_data[92]``       input      signal  north  M5     173.964, 72.318                     0.024 x 0.084
``pkt_data[94]``       input      signal  north  M5     174.06, 72.318                      0.024 x 0.084
``pkt_data[89]``       input      signal  north  M5     174.156, 72.318                     0.024 x 0.084
``pkt_data[84]``       input      signal  north  M5     174.252, 72.318                     0.024 x 0.084
``pkt_data[122]``      input      signal  north  M5     174.348, 72.318                     0.024 x 0.084
``pkt_data[40]``       input      signal  north  M5     174.444, 72.318                     0.024 x 0.084
``pkt_data[53]``       input      signal  north  M5     174.54, 72.318                      0.024 x 0.084
``pkt_data[83]``       input      signal  north  M5     174.636, 72.318                     0.024 x 0.084
``pkt_data[63]``       input      signal  north  M5     174.828, 72.318                     0.024 x 0.084
``pkt_data[76]``       input      signal  north  M5     175.02, 72.318                      0.024 x 0.084
``pkt_data[87]``       input      signal  north  M5     175.116, 72.318                     0.024 x 0.084
``pkt_data[48]``       input      signal  north  M5     177.612, 72.318                     0.024 x 0.084
``pkt_data[85]``       input      signal  north  M5     178.956, 72.318                     0.024 x 0.084
``pkt_data[44]``       input      signal  north  M5     179.724, 72.318                     0.024 x 0.084
``pkt_data[110:104]``  input      signal  north  M5     180.492, 72.318 to 181.068, 72.318  0.024 x 0.084  0.096
``pkt_data[62]``       input      signal  north  M5     181.164, 72.318                     0.024 x 0.084
``pkt_data[121]``      input      signal  north  M5     181.26, 72.318                      0.024 x 0.084
``pkt_data[103]``      input      signal  north  M5     181.356, 72.318                     0.024 x 0.084
``pkt_data[102:100]``  input      signal  north  M5     182.028, 72.318 to 182.22, 72.318   0.024 x 0.084  0.096
``pkt_data[93]``       input      signal  north  M5     182.316, 72.318                     0.024 x 0.084
``pkt_data[81]``       input      signal  north  M5     182.412, 72.318                     0.024 x 0.084
``pkt_data[60]``       input      signal  north  M5     182.508, 72.318                     0.024 x 0.084
``pkt_data[49]``       input      signal  north  M5     182.604, 72.318                     0.024 x 0.084
``pkt_data[43]``       input      signal  north  M5     182.7, 72.318                       0.024 x 0.084
``pkt_data[123]``      input      signal  north  M5     182.796, 72.318                     0.024 x 0.084
``pkt_data[120:118]``  input      signal  north  M5     182.892, 72.318 to 183.084, 72.318  0.024 x 0.084  0.096
``pkt_data[116]``      input      signal  north  M5     183.18, 72.318                      0.024 x 0.084
``pkt_data[117]``      input      signal  north  M5     183.276, 72.318                     0.024 x 0.084
``tfl_data[32]``       output     signal  south  M5     92.844, 0.042                       0.024 x 0.084
``tfl_data[41]``       output     signal  south  M5     92.94, 0.042                        0.024 x 0.084
``tfl_data[56]``       output     signal  south  M5     93.036, 0.042                       0.024 x 0.084
``tfl_data[29]``       output     signal  south  M5     93.132, 0.042                       0.024 x 0.084
``tfl_data[60]``       output     signal  south  M5     93.228, 0.042                       0.024 x 0.084
``tfl_data[59]``       output     signal  south  M5     93.324, 0.042                       0.024 x 0.084
``tfl_data[3]``        output     signal  south  M5     93.42, 0.042                        0.024 x 0.084
``tfl_data[33]``       output     signal  south  M5     93.516, 0.042                       0.024 x 0.084
``fill_valid``         input      signal  south  M5     93.612, 0.042                       0.024 x 0.084
``tfl_data[2]``        output     signal  south  M5     93.708, 0.042                       0.024 x 0.084
``tfl_data[35]``       output     signal  south  M5     93.804, 0.042                       0.024 x 0.084
``tfl_data[58]``       output     signal  south  M5     93.9, 0.042                         0.024 x 0.084
``fill_ready``         output     signal  south  M5     93.996, 0.042                       0.024 x 0.084
``tfl_data[62]``       output     signal  south  M5     94.092, 0.042                       0.024 x 0.084
``tfl_data[27]``       output     signal  south  M5     94.188, 0.042                       0.024 x 0.084
``tfl_data[14]``       output     signal  south  M5     94.284, 0.042                       0.024 x 0.084
``tfl_data[37]``       output     signal  south  M5     94.38, 0.042                        0.024 x 0.084
``tfl_data[5]``        output     signal  south  M5     94.476, 0.042                       0.024 x 0.084
``tfl_data[43]``       output     signal  south  M5     94.572, 0.042                       0.024 x 0.084
``tfl_data[24]``       output     signal  south  M5     100.428, 0.042                      0.024 x 0.084
``tfl_data[8]``        output     signal  south  M5     100.812, 0.042                      0.024 x 0.084
``tfl_data[63]``       output     signal  south  M5     101.196, 0.042                      0.024 x 0.084
``tld_valid``          input      signal  south  M5     103.02, 0.042                       0.024 x 0.084
``tld_ready``          output     signal  south  M5     104.172, 0.042                      0.024 x 0.084
``tfl_ready``          input      signal  south  M5     104.268, 0.042                      0.024 x 0.084
``tfl_valid``          output     signal  south  M5     104.364, 0.042                      0.024 x 0.084
``tfl_data[38]``       output     signal  south  M5     104.46, 0.042                       0.024 x 0.084
``tfl_data[4]``        output     signal  south  M5     105.132, 0.042                      0.024 x 0.084
``tfl_data[6]``        output     signal  south  M5     105.228, 0.042                      0.024 x 0.084
``tfl_data[7]``        output     signal  south  M5     105.708, 0.042                      0.024 x 0.084
``tfl_data[25]``       output     signal  south  M5     106.188, 0.042                      0.024 x 0.084
``tfl_data[10]``       output     signal  south  M5     106.476, 0.042                      0.024 x 0.084
``tfl_data[13]``       output     signal  south  M5     106.668, 0.042                      0.024 x 0.084
``tfl_data[15]``       output     signal  south  M5     106.764, 0.042                      0.024 x 0.084
``tfl_data[12]``       output     signal  south  M5     106.86, 0.042                       0.024 x 0.084
``tfl_data[61]``       output     signal  south  M5     114.636, 0.042                      0.024 x 0.084
``tfl_data[57]``       output     signal  south  M5     130.764, 0.042                      0.024 x 0.084
``tfl_data[36]``       output     signal  south  M5     131.436, 0.042                      0.024 x 0.084
``tfl_data[34]``       output     signal  south  M5     132.492, 0.042                      0.024 x 0.084
``tfl_data[11]``       output     signal  south  M5     132.684, 0.042                      0.024 x 0.084
``tfl_data[0]``        output     signal  south  M5     132.972, 0.042                      0.024 x 0.084
``fill_data[25]``      input      signal  south  M5     133.068, 0.042                      0.024 x 0.084
``fill_data[35]``      input      signal  south  M5     133.164, 0.042                      0.024 x 0.084
``fill_data[45]``      input      signal  south  M5     133.26, 0.042                       0.024 x 0.084
``tld_data[7]``        input      signal  south  M5     133.356, 0.042                      0.024 x 0.084
``fill_data[51]``      input      signal  south  M5     133.452, 0.042                      0.024 x 0.084
``fill_data[19]``      input      signal  south  M5     133.548, 0.042                      0.024 x 0.084
``fill_data[31]``      input      signal  south  M5     133.644, 0.042                      0.024 x 0.084
``tfl_data[28]``       output     signal  south  M5     133.74, 0.042                       0.024 x 0.084
``tld_data[39]``       input      signal  south  M5     133.836, 0.042                      0.024 x 0.084
``fill_data[53]``      input      signal  south  M5     133.932, 0.042                      0.024 x 0.084
``fill_data[41]``      input      signal  south  M5     134.028, 0.042                      0.024 x 0.084
``tfl_data[26]``       output     signal  south  M5     134.124, 0.042                      0.024 x 0.084
``fill_data[62]``      input      signal  south  M5     134.22, 0.042                       0.024 x 0.084
``fill_data[36]``      input      signal  south  M5     134.316, 0.042                      0.024 x 0.084
``fill_data[59]``      input      signal  south  M5     134.412, 0.042                      0.024 x 0.084
``fill_data[56]``      input      signal  south  M5     134.508, 0.042                      0.024 x 0.084
``fill_data[32]``      input      signal  south  M5     134.604, 0.042                      0.024 x 0.084
``fill_data[26]``      input      signal  south  M5     134.7, 0.042                        0.024 x 0.084
``tfl_data[1]``        output     signal  south  M5     134.796, 0.042                      0.024 x 0.084
``tfl_data[30]``       output     signal  south  M5     134.892, 0.042                      0.024 x 0.084
``fill_data[44]``      input      signal  south  M5     134.988, 0.042                      0.024 x 0.084
``fill_data[18:16]``   input      signal  south  M5     135.084, 0.042 to 137.58, 0.042     0.024 x 0.084  1.248
``fill_data[7]``       input      signal  south  M5     135.18, 0.042                       0.024 x 0.084
``fill_data[54]``      input      signal  south  M5     135.276, 0.042                      0.024 x 0.084
``tld_data[0]``        input      signal  south  M5     135.372, 0.042                      0.024 x 0.084
``tld_data[32]``       input      signal  south  M5     135.468, 0.042                      0.024 x 0.084
``fill_data[27]``      input      signal  south  M5     135.564, 0.042                      0.024 x 0.084
``fill_data[15]``      input      signal  south  M5     135.66, 0.042                       0.024 x 0.084
``tfl_data[20]``       output     signal  south  M5     135.756, 0.042                      0.024 x 0.084
``tfl_data[16]``       output     signal  south  M5     135.852, 0.042                      0.024 x 0.084
``fill_data[61]``      input      signal  south  M5     135.948, 0.042                      0.024 x 0.084
``fill_data[14]``      input      signal  south  M5     136.044, 0.042                      0.024 x 0.084
``fill_data[63]``      input      signal  south  M5     136.14, 0.042                       0.024 x 0.084
``fill_data[42]``      input      signal  south  M5     136.236, 0.042                      0.024 x 0.084
``fill_data[11]``      input      signal  south  M5     136.428, 0.042                      0.024 x 0.084
``fill_data[6]``       input      signal  south  M5     136.524, 0.042                      0.024 x 0.084
``tld_data[38]``       input      signal  south  M5     136.62, 0.042                       0.024 x 0.084
``fill_data[50]``      input      signal  south  M5     136.716, 0.042                      0.024 x 0.084
``tfl_data[19]``       output     signal  south  M5     136.812, 0.042                      0.024 x 0.084
``tld_data[6]``        input      signal  south  M5     136.908, 0.042                      0.024 x 0.084
``fill_data[23]``      input      signal  south  M5     137.004, 0.042                      0.024 x 0.084
``fill_data[33]``      input      signal  south  M5     137.1, 0.042                        0.024 x 0.084
``tld_data[15]``       input      signal  south  M5     137.196, 0.042                      0.024 x 0.084
``fill_data[9]``       input      signal  south  M5     137.292, 0.042                      0.024 x 0.084
``fill_data[55]``      input      signal  south  M5     137.388, 0.042                      0.024 x 0.084
``tld_data[47]``       input      signal  south  M5     137.484, 0.042                      0.024 x 0.084
``fill_data[49:46]``   input      signal  south  M5     137.676, 0.042 to 140.268, 0.042    0.024 x 0.084  0.864
``fill_data[13]``      input      signal  south  M5     137.772, 0.042                      0.024 x 0.084
``fill_data[0]``       input      signal  south  M5     137.868, 0.042                      0.024 x 0.084
``fill_data[40]``      input      signal  south  M5     137.964, 0.042                      0.024 x 0.084
``fill_data[24]``      input      signal  south  M5     138.06, 0.042                       0.024 x 0.084
``tfl_data[17]``       output     signal  south  M5     138.156, 0.042                      0.024 x 0.084
``fill_data[3]``       input      signal  south  M5     138.252, 0.042                      0.024 x 0.084
``fill_data[2]``       input      signal  south  M5     138.348, 0.042                      0.024 x 0.084
``fill_data[5]``       input      signal  south  M5     138.444, 0.042                      0.024 x 0.084
``tld_data[45]``       input      signal  south  M5     138.636, 0.042                      0.024 x 0.084
``fill_data[58]``      input      signal  south  M5     138.732, 0.042                      0.024 x 0.084
``fill_data[1]``       input      signal  south  M5     138.828, 0.042                      0.024 x 0.084
``fill_data[4]``       input      signal  south  M5     138.924, 0.042                      0.024 x 0.084
``fill_data[10]``      input      signal  south  M5     139.02, 0.042                       0.024 x 0.084
``tld_data[13]``       input      signal  south  M5     139.116, 0.042                      0.024 x 0.084
``fill_data[39]``      input      signal  south  M5     139.212, 0.042                      0.024 x 0.084
``fill_data[57]``      input      signal  south  M5     139.308, 0.042                      0.024 x 0.084
``fill_data[30]``      input      signal  south  M5     139.5, 0.042                        0.024 x 0.084
``tld_data[35]``       input      signal  south  M5     139.596, 0.042                      0.024 x 0.084
``fill_data[21]``      input      signal  south  M5     139.692, 0.042                      0.024 x 0.084
``fill_data[8]``       input      signal  south  M5     139.788, 0.042                      0.024 x 0.084
``tld_data[3]``        input      signal  south  M5     139.884, 0.042                      0.024 x 0.084
``fill_data[28]``      input      signal  south  M5     139.98, 0.042                       0.024 x 0.084
``fill_data[12]``      input      signal  south  M5     140.076, 0.042                      0.024 x 0.084
``fill_data[60]``      input      signal  south  M5     140.172, 0.042                      0.024 x 0.084
``fill_data[22]``      input      signal  south  M5     140.364, 0.042                      0.024 x 0.084
``fill_data[43]``      input      signal  south  M5     140.46, 0.042                       0.024 x 0.084
``tld_data[42]``       input      signal  south  M5     140.556, 0.042                      0.024 x 0.084
``tld_data[10]``       input      signal  south  M5     140.652, 0.042                      0.024 x 0.084
``fill_data[37]``      input      signal  south  M5     140.748, 0.042                      0.024 x 0.084
``tfl_data[23]``       output     signal  south  M5     140.94, 0.042                       0.024 x 0.084
``fill_data[29]``      input      signal  south  M5     141.036, 0.042                      0.024 x 0.084
``tld_data[14]``       input      signal  south  M5     141.132, 0.042                      0.024 x 0.084
``tld_data[46]``       input      signal  south  M5     141.228, 0.042                      0.024 x 0.084
``fill_data[52]``      input      signal  south  M5     141.324, 0.042                      0.024 x 0.084
``fill_data[20]``      input      signal  south  M5     141.42, 0.042                       0.024 x 0.084
``fill_data[38]``      input      signal  south  M5     141.708, 0.042                      0.024 x 0.084
``tfl_data[9]``        output     signal  south  M5     141.996, 0.042                      0.024 x 0.084
``fill_data[34]``      input      signal  south  M5     142.188, 0.042                      0.024 x 0.084
``tld_data[54]``       input      signal  south  M5     142.284, 0.042                      0.024 x 0.084
``tfl_data[18]``       output     signal  south  M5     142.476, 0.042                      0.024 x 0.084
``tld_data[22]``       input      signal  south  M5     142.764, 0.042                      0.024 x 0.084
``tfl_data[31]``       output     signal  south  M5     143.052, 0.042                      0.024 x 0.084
``tld_data[9]``        input      signal  south  M5     143.244, 0.042                      0.024 x 0.084
``tld_data[41]``       input      signal  south  M5     143.34, 0.042                       0.024 x 0.084
``tfl_data[44]``       output     signal  south  M5     143.82, 0.042                       0.024 x 0.084
``tld_data[1]``        input      signal  south  M5     144.108, 0.042                      0.024 x 0.084
``tld_data[33]``       input      signal  south  M5     144.204, 0.042                      0.024 x 0.084
``tfl_data[55]``       output     signal  south  M5     144.492, 0.042                      0.024 x 0.084
``tfl_data[40]``       output     signal  south  M5     144.78, 0.042                       0.024 x 0.084
``tld_data[24]``       input      signal  south  M5     145.164, 0.042                      0.024 x 0.084
``tld_data[56]``       input      signal  south  M5     145.26, 0.042                       0.024 x 0.084
``tfl_data[53]``       output     signal  south  M5     145.644, 0.042                      0.024 x 0.084
``tfl_data[46]``       output     signal  south  M5     146.508, 0.042                      0.024 x 0.084
``tfl_data[47]``       output     signal  south  M5     146.604, 0.042                      0.024 x 0.084
``tld_data[40]``       input      signal  south  M5     146.7, 0.042                        0.024 x 0.084
``tld_data[8]``        input      signal  south  M5     146.796, 0.042                      0.024 x 0.084
``tld_data[50]``       input      signal  south  M5     147.18, 0.042                       0.024 x 0.084
``tld_data[18]``       input      signal  south  M5     147.756, 0.042                      0.024 x 0.084
``tld_data[36]``       input      signal  south  M5     169.068, 0.042                      0.024 x 0.084
``tld_data[4]``        input      signal  south  M5     169.164, 0.042                      0.024 x 0.084
``tld_data[52]``       input      signal  south  M5     170.124, 0.042                      0.024 x 0.084
``tld_data[20]``       input      signal  south  M5     170.22, 0.042                       0.024 x 0.084
``tfl_data[21]``       output     signal  south  M5     170.316, 0.042                      0.024 x 0.084
``tfl_data[45]``       output     signal  south  M5     170.604, 0.042                      0.024 x 0.084
``tfl_data[52]``       output     signal  south  M5     170.7, 0.042                        0.024 x 0.084
``tfl_data[22]``       output     signal  south  M5     170.796, 0.042                      0.024 x 0.084
``tld_data[5]``        input      signal  south  M5     170.892, 0.042                      0.024 x 0.084
``tld_data[37]``       input      signal  south  M5     170.988, 0.042                      0.024 x 0.084
``tld_data[2]``        input      signal  south  M5     171.084, 0.042                      0.024 x 0.084
``tld_data[25]``       input      signal  south  M5     171.18, 0.042                       0.024 x 0.084
``tld_data[57]``       input      signal  south  M5     171.276, 0.042                      0.024 x 0.084
``tfl_data[42]``       output     signal  south  M5     171.372, 0.042                      0.024 x 0.084
``tld_data[34]``       input      signal  south  M5     171.468, 0.042                      0.024 x 0.084
``tfl_data[51]``       output     signal  south  M5     171.564, 0.042                      0.024 x 0.084
``tfl_data[50]``       output     signal  south  M5     171.66, 0.042                       0.024 x 0.084
``tfl_data[48]``       output     signal  south  M5     171.756, 0.042                      0.024 x 0.084
``tfl_data[49]``       output     signal  south  M5     171.852, 0.042                      0.024 x 0.084
``tfl_data[54]``       output     signal  south  M5     171.948, 0.042                      0.024 x 0.084
``tfl_data[39]``       output     signal  south  M5     172.044, 0.042                      0.024 x 0.084
``tld_data[26]``       input      signal  south  M5     172.236, 0.042                      0.024 x 0.084
``tld_data[58]``       input      signal  south  M5     172.332, 0.042                      0.024 x 0.084
``tld_data[55]``       input      signal  south  M5     173.004, 0.042                      0.024 x 0.084
``tld_data[23]``       input      signal  south  M5     173.1, 0.042                        0.024 x 0.084
``tld_data[27]``       input      signal  south  M5     173.196, 0.042                      0.024 x 0.084
``tld_data[59]``       input      signal  south  M5     173.292, 0.042                      0.024 x 0.084
``tld_data[19]``       input      signal  south  M5     173.868, 0.042                      0.024 x 0.084
``tld_data[51]``       input      signal  south  M5     173.964, 0.042                      0.024 x 0.084
``tld_data[48]``       input      signal  south  M5     174.06, 0.042                       0.024 x 0.084
``tld_data[16]``       input      signal  south  M5     174.156, 0.042                      0.024 x 0.084
``tld_data[44]``       input      signal  south  M5     174.828, 0.042                      0.024 x 0.084
``tld_data[12]``       input      signal  south  M5     174.924, 0.042                      0.024 x 0.084
``tld_data[63]``       input      signal  south  M5     175.02, 0.042                       0.024 x 0.084
``tld_data[21]``       input      signal  south  M5     175.116, 0.042                      0.024 x 0.084
``tld_data[43]``       input      signal  south  M5     175.308, 0.042                      0.024 x 0.084
``tld_data[31]``       input      signal  south  M5     175.404, 0.042                      0.024 x 0.084
``tld_data[53]``       input      signal  south  M5     175.5, 0.042                        0.024 x 0.084
``tld_data[29]``       input      signal  south  M5     175.788, 0.042                      0.024 x 0.084
``tld_data[61]``       input      signal  south  M5     175.884, 0.042                      0.024 x 0.084
``tld_data[11]``       input      signal  south  M5     175.98, 0.042                       0.024 x 0.084
``tld_data[60]``       input      signal  south  M5     182.124, 0.042                      0.024 x 0.084
``tld_data[28]``       input      signal  south  M5     182.892, 0.042                      0.024 x 0.084
``tld_data[17]``       input      signal  south  M5     182.988, 0.042                      0.024 x 0.084
``tld_data[49]``       input      signal  south  M5     183.084, 0.042                      0.024 x 0.084
``tld_data[30]``       input      signal  south  M5     183.18, 0.042                       0.024 x 0.084
``tld_data[62]``       input      signal  south  M5     183.276, 0.042                      0.024 x 0.084
``gpu_clk``            input      signal  west   M4     0.042, 40.14                        0.084 x 0.024
``rst_n``              input      signal  west   M4     0.042, 41.724                       0.084 x 0.024
``test_mode``          input      signal  west   M4     0.042, 43.308                       0.084 x 0.024
``scan_en``            input      signal  west   M4     0.042, 44.892                       0.084 x 0.024
``scan_out[7:0]``      output     signal  west   M4     0.042, 46.476 to 0.042, 68.652      0.084 x 0.024  3.168
``scan_in[7:0]``       input      signal  west   M4     0.042, 48.06 to 0.042, 70.236       0.084 x 0.024  3.168
=====================  =========  ======  =====  =====  ==================================  =============  ==========

Supply pins
-----------

The supply pins are the straps of the power grid's top layers.

=======  ======  =====  ==========  =====  ==========  ==========  ================  =================
Pin      Use     Layer  Straps      Count  Width (um)  Pitch (um)  Centers (um)      Extent (um)
=======  ======  =====  ==========  =====  ==========  ==========  ================  =================
``VDD``  power   M9     vertical    13     1.6         21.6        x 8.76 to 267.96  y 2.151 to 70.209
``VDD``  power   M8     horizontal  12     1.6         5.4         y 6.76 to 66.16   x 2.16 to 273.942
``VSS``  ground  M9     vertical    13     1.6         21.6        x 6.16 to 265.36  y 2.151 to 70.209
``VSS``  ground  M8     horizontal  13     1.6         5.4         y 4.16 to 68.96   x 2.16 to 273.942
=======  ======  =====  ==========  =====  ==========  ==========  ================  =================
