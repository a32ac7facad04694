# written by scripts/drc_windows.py from the sign-off runs' window clips
run,window,centre_x_um,centre_y_um,cell_x,cell_y
top-signoff-14,0,160.9,172.0,16,17
top-signoff-14,1,172.8,174.0,17,17
top-signoff-14,2,153.1,183.9,15,18
top-signoff-14,3,153.2,175.9,15,17
top-signoff-14,4,153.0,193.5,15,19
top-signoff-14,5,172.9,186.0,17,18
top-signoff-14,6,160.9,182.9,16,18
top-signoff-14,7,144.5,194.7,14,19
top-signoff-14,8,153.2,165.2,15,16
top-signoff-14,9,172.8,196.6,17,19
top-signoff-14,10,143.6,184.2,14,18
top-signoff-14,11,161.0,193.7,16,19
top-signoff-14,12,160.9,165.2,16,16
top-signoff-14,13,153.1,204.2,15,20
top-signoff-14,14,153.1,155.1,15,15
top-signoff-14,15,143.6,173.2,14,17
top-signoff-14,16,144.5,205.9,14,20
top-signoff-14,17,173.0,202.8,17,20
top-signoff-14,18,182.5,174.4,18,17
top-signoff-14,19,161.0,156.7,16,15
top-signoff-14,20,193.3,171.8,19,17
top-signoff-14,21,133.3,194.4,13,19
top-signoff-14,22,194.2,164.2,19,16
top-signoff-14,23,172.8,164.4,17,16
top-signoff-14,24,160.9,205.0,16,20
top-signoff-14,25,172.7,143.2,17,14
top-signoff-14,26,182.7,194.3,18,19
top-signoff-14,27,133.4,206.8,13,20
top-signoff-14,28,133.2,155.3,13,15
top-signoff-14,29,182.6,185.9,18,18
top-signoff-14,30,194.0,134.5,19,13
top-signoff-14,31,153.1,145.7,15,14
top-signoff-14,32,182.7,165.1,18,16
top-signoff-14,33,182.7,203.7,18,20
top-signoff-14,34,144.5,152.8,14,15
top-signoff-14,35,133.3,171.0,13,17
top-signoff-14,36,160.9,144.6,16,14
top-signoff-14,37,133.4,185.4,13,18
top-signoff-14,38,172.9,153.4,17,15
top-signoff-14,39,193.3,183.7,19,18
top-signoff-14,40,133.3,164.7,13,16
top-signoff-14,41,194.1,152.7,19,15
top-signoff-14,42,194.0,195.3,19,19
top-signoff-14,43,144.4,214.1,14,21
top-signoff-14,44,182.8,155.7,18,15
top-signoff-14,45,123.4,131.1,12,13
top-signoff-14,46,133.4,215.6,13,21
top-signoff-14,47,182.5,213.2,18,21
top-signoff-14,48,153.1,213.7,15,21
top-signoff-14,49,194.0,205.4,19,20
top-signoff-14,50,173.0,214.1,17,21
top-signoff-14,51,144.4,145.1,14,14
top-signoff-14,52,182.4,144.9,18,14
top-signoff-14,53,144.4,131.2,14,13
top-signoff-14,54,194.0,214.2,19,21
top-signoff-14,55,123.5,172.1,12,17
top-signoff-14,56,194.0,144.3,19,14
top-signoff-14,57,123.8,205.1,12,20
top-signoff-14,58,123.7,156.6,12,15
top-signoff-14,59,123.4,195.7,12,19
top-signoff-14,60,182.7,130.1,18,13
top-signoff-14,61,123.5,184.7,12,18
top-signoff-14,62,133.2,143.8,13,14
top-signoff-14,63,123.5,144.2,12,14
top-signoff-14,64,153.2,131.6,15,13
top-signoff-14,65,161.0,130.2,16,13
top-signoff-14,66,172.9,130.8,17,13
top-signoff-14,67,133.4,224.5,13,22
top-signoff-14,68,161.1,216.5,16,21
top-signoff-14,69,123.5,163.4,12,16
top-signoff-14,70,123.4,213.6,12,21
top-signoff-14,71,144.4,228.3,14,22
top-signoff-14,72,133.0,130.8,13,13
top-signoff-14,73,194.0,224.1,19,22
top-signoff-14,74,182.6,228.2,18,22
top-signoff-14,75,153.0,225.9,15,22
top-signoff-14,76,123.4,226.1,12,22
top-signoff-14,77,161.0,226.8,16,22
top-signoff-14,78,202.4,164.3,20,16
top-signoff-14,79,202.4,134.5,20,13
top-signoff-14,80,202.4,194.3,20,19
top-signoff-14,81,202.4,204.1,20,20
top-signoff-14,82,202.6,174.3,20,17
top-signoff-14,83,202.4,154.4,20,15
top-signoff-14,84,111.4,194.3,11,19
top-signoff-14,85,111.4,134.5,11,13
top-signoff-14,86,111.3,154.4,11,15
top-signoff-14,87,111.3,164.3,11,16
top-signoff-14,88,202.4,224.1,20,22
top-signoff-14,89,202.4,184.3,20,18
top-signoff-14,90,111.3,144.4,11,14
top-signoff-14,91,202.4,214.1,20,21
top-signoff-14,92,111.2,184.3,11,18
top-signoff-14,93,111.3,174.3,11,17
top-signoff-14,94,111.3,214.1,11,21
top-signoff-14,95,310.0,154.4,31,15
top-signoff-14,96,305.8,174.3,30,17
top-signoff-14,97,310.2,184.3,31,18
top-signoff-14,98,123.5,124.9,12,12
top-signoff-14,99,301.3,174.3,30,17
top-signoff-14,100,153.1,125.8,15,12
top-signoff-14,101,172.7,124.8,17,12
top-signoff-14,102,310.0,104.6,31,10
top-signoff-14,103,153.1,231.0,15,23
top-signoff-14,104,143.7,233.9,14,23
top-signoff-14,105,133.4,232.3,13,23
top-signoff-14,106,162.9,125.6,16,12
top-signoff-14,107,212.3,184.3,21,18
top-signoff-14,108,301.2,124.5,30,12
top-signoff-14,109,143.7,352.4,14,35
top-signoff-14,110,310.0,194.3,31,19
top-signoff-14,111,113.6,235.3,11,23
top-signoff-14,112,74.0,174.4,7,17
top-signoff-14,113,113.7,123.2,11,12
top-signoff-14,114,222.2,185.5,22,18
top-signoff-14,115,309.2,224.1,30,22
top-signoff-14,116,83.9,171.3,8,17
top-signoff-14,117,301.3,234.1,30,23
top-signoff-14,118,232.0,184.3,23,18
top-signoff-14,119,123.6,352.2,12,35
top-signoff-14,120,14.8,293.8,1,29
top-signoff-14,121,301.2,114.5,30,11
top-signoff-14,122,212.4,263.9,21,26
top-signoff-14,123,212.3,124.5,21,12
top-signoff-14,124,6.0,263.9,0,26
top-signoff-14,125,6.1,244.1,0,24
top-signoff-14,126,6.6,283.9,0,28
top-signoff-14,127,83.9,187.5,8,18
top-signoff-14,128,222.2,124.9,22,12
top-signoff-14,129,64.2,174.5,6,17
top-signoff-14,130,6.0,29.7,0,2
top-signoff-14,131,74.0,183.4,7,18
top-signoff-14,132,310.0,144.4,31,14
top-signoff-14,133,301.2,64.8,30,6
top-signoff-14,134,6.0,224.1,0,22
top-signoff-14,135,6.0,84.6,0,8
top-signoff-14,136,212.3,114.5,21,11
top-signoff-14,137,241.9,182.6,24,18
top-signoff-14,138,9.2,74.7,0,7
top-signoff-14,139,6.1,184.3,0,18
top-signoff-14,140,6.0,214.1,0,21
top-signoff-14,141,301.2,194.3,30,19
top-signoff-14,142,113.6,94.6,11,9
top-signoff-14,143,153.0,352.4,15,35
top-signoff-14,144,6.1,124.5,0,12
top-signoff-14,145,172.9,238.7,17,23
top-signoff-14,146,310.0,134.5,31,13
top-signoff-14,147,14.8,174.3,1,17
top-signoff-14,148,113.6,64.8,11,6
top-signoff-14,149,310.0,263.9,31,26
top-signoff-14,150,105.2,263.9,10,26
top-signoff-14,151,192.5,244.1,19,24
top-signoff-14,152,14.7,114.5,1,11
top-signoff-14,153,192.5,114.5,19,11
top-signoff-14,154,251.8,116.7,25,11
top-signoff-14,155,241.9,234.5,24,23
top-signoff-14,156,123.4,241.5,12,24
top-signoff-14,157,94.0,235.6,9,23
top-signoff-14,158,123.4,116.9,12,11
top-signoff-14,159,143.1,339.3,14,33
top-signoff-14,160,241.9,124.3,24,12
top-signoff-14,161,113.6,244.1,11,24
top-signoff-14,162,113.6,303.8,11,30
top-signoff-14,163,251.8,232.1,25,23
top-signoff-14,164,14.8,124.5,1,12
top-signoff-14,165,5.9,15.0,0,1
top-signoff-14,166,215.2,104.6,21,10
top-signoff-14,167,83.9,123.9,8,12
top-signoff-14,168,153.0,343.6,15,34
top-signoff-14,169,212.4,54.8,21,5
top-signoff-14,170,105.2,94.6,10,9
top-signoff-14,171,212.3,64.8,21,6
top-signoff-14,172,172.7,294.6,17,29
top-signoff-14,173,261.6,175.8,26,17
top-signoff-14,174,251.7,176.2,25,17
top-signoff-14,175,271.5,123.8,27,12
top-signoff-14,176,203.6,94.6,20,9
top-signoff-14,177,14.7,54.8,1,5
top-signoff-14,178,182.5,294.6,18,29
top-signoff-14,179,222.3,64.2,22,6
top-signoff-14,180,310.2,44.8,31,4
top-signoff-14,181,291.3,123.8,29,12
top-signoff-14,182,83.9,303.0,8,30
top-signoff-14,183,271.5,116.5,27,11
top-signoff-14,184,74.0,116.9,7,11
top-signoff-14,185,103.4,214.1,10,21
top-signoff-14,186,54.3,233.8,5,23
top-signoff-14,187,100.7,273.9,10,27
top-signoff-14,188,34.6,234.4,3,23
top-signoff-14,189,24.6,234.9,2,23
top-signoff-14,190,34.6,176.3,3,17
top-signoff-14,191,44.4,230.9,4,23
top-signoff-14,192,64.2,294.2,6,29
top-signoff-14,193,34.5,294.2,3,29
top-signoff-14,194,143.2,57.1,14,5
top-signoff-14,195,44.5,115.1,4,11
top-signoff-14,196,105.1,34.8,10,3
top-signoff-14,197,212.5,313.8,21,31
top-signoff-14,198,241.9,64.4,24,6
top-signoff-14,199,123.4,57.8,12,5
top-signoff-14,200,14.8,104.6,1,10
top-signoff-14,201,291.3,303.8,29,30
top-signoff-14,202,14.8,343.6,1,34
top-signoff-14,203,133.3,79.2,13,7
top-signoff-14,204,163.0,18.4,16,1
top-signoff-14,205,222.4,324.6,22,32
top-signoff-14,206,212.7,6.1,21,0
top-signoff-14,207,287.0,28.3,28,2
top-signoff-14,208,143.1,274.0,14,27
top-signoff-14,209,74.2,133.1,7,13
top-signoff-14,210,172.0,37.5,17,3
top-signoff-14,211,172.0,104.6,17,10
top-signoff-14,212,241.9,152.1,24,15
top-signoff-14,213,64.1,257.3,6,25
top-signoff-14,214,261.7,217.4,26,21
top-signoff-14,215,271.5,22.2,27,2
top-signoff-14,216,182.9,268.7,18,26
top-signoff-14,217,74.2,352.8,7,35
top-signoff-14,218,222.3,331.1,22,33
top-signoff-14,219,84.3,29.5,8,2
top-signoff-14,220,261.7,163.1,26,16
top-signoff-14,221,93.5,263.9,9,26
top-signoff-14,222,143.1,79.0,14,7
top-signoff-14,223,261.8,265.9,26,26
top-signoff-14,224,64.2,351.4,6,35
top-signoff-14,225,143.1,279.6,14,27
top-signoff-14,226,261.4,7.2,26,0
top-signoff-14,227,182.9,327.1,18,32
top-signoff-14,228,271.5,134.4,27,13
top-signoff-14,229,291.3,317.0,29,31
top-signoff-14,230,271.7,37.1,27,3
top-drc-seed1,0,160.9,172.0,16,17
top-drc-seed1,1,172.8,174.0,17,17
top-drc-seed1,2,153.1,183.9,15,18
top-drc-seed1,3,153.2,175.9,15,17
top-drc-seed1,4,153.0,193.5,15,19
top-drc-seed1,5,172.9,186.0,17,18
top-drc-seed1,6,160.9,182.9,16,18
top-drc-seed1,7,144.5,194.7,14,19
top-drc-seed1,8,153.2,165.2,15,16
top-drc-seed1,9,172.8,196.6,17,19
top-drc-seed1,10,143.6,184.2,14,18
top-drc-seed1,11,161.0,193.7,16,19
top-drc-seed1,12,160.9,165.2,16,16
top-drc-seed1,13,153.1,204.2,15,20
top-drc-seed1,14,153.1,155.1,15,15
top-drc-seed1,15,143.6,173.2,14,17
top-drc-seed1,16,144.5,205.9,14,20
top-drc-seed1,17,173.0,202.8,17,20
top-drc-seed1,18,182.5,174.4,18,17
top-drc-seed1,19,161.0,156.7,16,15
top-drc-seed1,20,193.3,171.8,19,17
top-drc-seed1,21,133.3,194.4,13,19
top-drc-seed1,22,194.2,164.2,19,16
top-drc-seed1,23,172.8,164.4,17,16
top-drc-seed1,24,160.9,205.0,16,20
top-drc-seed1,25,172.7,143.2,17,14
top-drc-seed1,26,182.7,194.3,18,19
top-drc-seed1,27,133.4,206.8,13,20
top-drc-seed1,28,133.2,155.3,13,15
top-drc-seed1,29,182.6,185.9,18,18
top-drc-seed1,30,194.0,134.5,19,13
top-drc-seed1,31,153.1,145.7,15,14
top-drc-seed1,32,182.7,165.1,18,16
top-drc-seed1,33,182.7,203.7,18,20
top-drc-seed1,34,144.5,166.1,14,16
top-drc-seed1,35,144.5,152.8,14,15
top-drc-seed1,36,133.3,171.0,13,17
top-drc-seed1,37,160.9,144.6,16,14
top-drc-seed1,38,133.4,185.4,13,18
top-drc-seed1,39,172.9,153.4,17,15
top-drc-seed1,40,193.3,183.7,19,18
top-drc-seed1,41,133.3,164.7,13,16
top-drc-seed1,42,194.1,152.7,19,15
top-drc-seed1,43,194.0,195.3,19,19
top-drc-seed1,44,144.4,214.1,14,21
top-drc-seed1,45,182.8,155.7,18,15
top-drc-seed1,46,123.4,131.1,12,13
top-drc-seed1,47,133.4,215.6,13,21
top-drc-seed1,48,182.5,213.2,18,21
top-drc-seed1,49,153.1,213.7,15,21
top-drc-seed1,50,194.0,205.4,19,20
top-drc-seed1,51,173.0,214.1,17,21
top-drc-seed1,52,144.4,145.1,14,14
top-drc-seed1,53,182.4,144.9,18,14
top-drc-seed1,54,144.4,131.2,14,13
top-drc-seed1,55,194.0,214.2,19,21
top-drc-seed1,56,123.5,172.1,12,17
top-drc-seed1,57,194.0,144.3,19,14
top-drc-seed1,58,123.8,205.1,12,20
top-drc-seed1,59,123.7,156.6,12,15
top-drc-seed1,60,123.4,195.7,12,19
top-drc-seed1,61,182.7,130.1,18,13
top-drc-seed1,62,123.5,184.7,12,18
top-drc-seed1,63,123.5,144.2,12,14
top-drc-seed1,64,153.2,131.6,15,13
top-drc-seed1,65,161.0,130.2,16,13
top-drc-seed1,66,172.9,130.8,17,13
top-drc-seed1,67,133.4,224.5,13,22
top-drc-seed1,68,161.1,216.5,16,21
top-drc-seed1,69,123.5,163.4,12,16
top-drc-seed1,70,123.4,213.6,12,21
top-drc-seed1,71,144.4,228.3,14,22
top-drc-seed1,72,133.0,130.8,13,13
top-drc-seed1,73,172.9,227.9,17,22
top-drc-seed1,74,194.0,224.1,19,22
top-drc-seed1,75,182.6,228.2,18,22
top-drc-seed1,76,153.0,225.9,15,22
top-drc-seed1,77,161.0,226.8,16,22
top-drc-seed1,78,202.4,164.3,20,16
top-drc-seed1,79,202.4,194.3,20,19
top-drc-seed1,80,202.6,174.3,20,17
top-drc-seed1,81,202.4,154.4,20,15
top-drc-seed1,82,111.4,194.3,11,19
top-drc-seed1,83,111.4,134.5,11,13
top-drc-seed1,84,111.3,154.4,11,15
top-drc-seed1,85,111.3,164.3,11,16
top-drc-seed1,86,202.4,224.1,20,22
top-drc-seed1,87,111.4,204.1,11,20
top-drc-seed1,88,202.4,184.3,20,18
top-drc-seed1,89,111.3,144.4,11,14
top-drc-seed1,90,202.4,214.1,20,21
top-drc-seed1,91,308.1,164.3,30,16
top-drc-seed1,92,111.2,184.3,11,18
top-drc-seed1,93,310.0,154.4,31,15
top-drc-seed1,94,305.8,174.3,30,17
top-drc-seed1,95,310.3,124.5,31,12
top-drc-seed1,96,310.2,184.3,31,18
top-drc-seed1,97,123.5,124.9,12,12
top-drc-seed1,98,182.7,125.7,18,12
top-drc-seed1,99,193.2,125.2,19,12
top-drc-seed1,100,172.7,124.8,17,12
top-drc-seed1,101,193.3,233.3,19,23
top-drc-seed1,102,310.0,104.6,31,10
top-drc-seed1,103,132.9,352.3,13,35
top-drc-seed1,104,143.7,233.9,14,23
top-drc-seed1,105,133.4,232.3,13,23
top-drc-seed1,106,162.9,125.6,16,12
top-drc-seed1,107,301.3,184.3,30,18
top-drc-seed1,108,182.6,231.3,18,23
top-drc-seed1,109,143.7,352.4,14,35
top-drc-seed1,110,172.8,229.4,17,22
top-drc-seed1,111,202.4,124.5,20,12
top-drc-seed1,112,212.3,174.3,21,17
top-drc-seed1,113,162.9,231.5,16,23
top-drc-seed1,114,113.6,235.3,11,23
top-drc-seed1,115,83.9,171.3,8,17
top-drc-seed1,116,212.3,234.1,21,23
top-drc-seed1,117,232.0,184.3,23,18
top-drc-seed1,118,123.6,352.2,12,35
top-drc-seed1,119,6.0,273.9,0,27
top-drc-seed1,120,222.2,172.3,22,17
top-drc-seed1,121,310.0,204.1,31,20
top-drc-seed1,122,14.8,293.8,1,29
top-drc-seed1,123,212.4,263.9,21,26
top-drc-seed1,124,308.3,283.9,30,28
top-drc-seed1,125,6.0,253.9,0,25
top-drc-seed1,126,301.3,293.8,30,29
top-drc-seed1,127,212.3,124.5,21,12
top-drc-seed1,128,6.1,303.8,0,30
top-drc-seed1,129,6.0,263.9,0,26
top-drc-seed1,130,199.1,353.0,19,35
top-drc-seed1,131,83.9,187.5,8,18
top-drc-seed1,132,222.2,124.9,22,12
top-drc-seed1,133,64.2,174.5,6,17
top-drc-seed1,134,6.0,313.7,0,31
top-drc-seed1,135,310.4,54.8,31,5
top-drc-seed1,136,232.1,235.0,23,23
top-drc-seed1,137,301.2,54.8,30,5
top-drc-seed1,138,74.0,183.4,7,18
top-drc-seed1,139,14.8,244.1,1,24
top-drc-seed1,140,172.9,118.0,17,11
top-drc-seed1,141,113.5,263.9,11,26
top-drc-seed1,142,6.0,224.1,0,22
top-drc-seed1,143,6.0,44.8,0,4
top-drc-seed1,144,6.1,234.1,0,23
top-drc-seed1,145,103.6,184.3,10,18
top-drc-seed1,146,212.4,94.6,21,9
top-drc-seed1,147,6.0,194.3,0,19
top-drc-seed1,148,11.4,64.8,1,6
top-drc-seed1,149,133.2,343.6,13,34
top-drc-seed1,150,6.0,94.6,0,9
top-drc-seed1,151,74.1,234.3,7,23
top-drc-seed1,152,172.9,238.7,17,23
top-drc-seed1,153,143.4,239.9,14,23
top-drc-seed1,154,182.7,240.5,18,24
top-drc-seed1,155,6.0,164.3,0,16
top-drc-seed1,156,113.7,114.5,11,11
top-drc-seed1,157,310.0,263.9,31,26
top-drc-seed1,158,192.5,244.1,19,24
top-drc-seed1,159,251.7,183.1,25,18
top-drc-seed1,160,14.7,114.5,1,11
top-drc-seed1,161,133.3,241.8,13,24
top-drc-seed1,162,212.4,194.3,21,19
top-drc-seed1,163,123.4,116.9,12,11
top-drc-seed1,164,113.6,244.1,11,24
top-drc-seed1,165,251.8,232.1,25,23
top-drc-seed1,166,301.2,303.8,30,30
top-drc-seed1,167,6.0,323.7,0,32
top-drc-seed1,168,153.1,294.6,15,29
top-drc-seed1,169,172.9,63.8,17,6
top-drc-seed1,170,153.0,343.6,15,34
top-drc-seed1,171,261.7,124.7,26,12
top-drc-seed1,172,294.8,273.9,29,27
top-drc-seed1,173,232.1,294.5,23,29
top-drc-seed1,174,212.4,283.9,21,28
top-drc-seed1,175,153.1,63.8,15,6
top-drc-seed1,176,222.2,294.4,22,29
top-drc-seed1,177,103.6,164.3,10,16
top-drc-seed1,178,271.5,123.8,27,12
top-drc-seed1,179,203.6,94.6,20,9
top-drc-seed1,180,83.9,294.2,8,29
top-drc-seed1,181,103.3,144.5,10,14
top-drc-seed1,182,310.2,44.8,31,4
top-drc-seed1,183,105.2,253.9,10,25
top-drc-seed1,184,212.5,84.6,21,8
top-drc-seed1,185,64.2,118.0,6,11
top-drc-seed1,186,192.5,303.8,19,30
top-drc-seed1,187,24.7,294.6,2,29
top-drc-seed1,188,24.6,234.9,2,23
top-drc-seed1,189,93.8,54.8,9,5
top-drc-seed1,190,251.8,294.6,25,29
top-drc-seed1,191,34.5,294.2,3,29
top-drc-seed1,192,24.9,116.9,2,11
top-drc-seed1,193,44.5,126.4,4,12
top-drc-seed1,194,14.7,34.8,1,3
top-drc-seed1,195,281.4,294.6,28,29
top-drc-seed1,196,14.8,134.4,1,13
top-drc-seed1,197,74.0,301.5,7,30
top-drc-seed1,198,162.9,302.1,16,30
top-drc-seed1,199,64.2,301.4,6,30
top-drc-seed1,200,271.5,52.5,27,5
top-drc-seed1,201,64.2,57.3,6,5
top-drc-seed1,202,222.2,283.5,22,28
top-drc-seed1,203,44.5,54.2,4,5
top-drc-seed1,204,94.2,353.1,9,35
top-drc-seed1,205,123.3,287.8,12,28
top-drc-seed1,206,222.3,346.7,22,34
top-drc-seed1,207,301.6,6.7,30,0
top-drc-seed1,208,34.6,20.9,3,2
top-drc-seed1,209,123.3,71.1,12,7
top-drc-seed1,210,251.9,163.7,25,16
top-drc-seed1,211,172.9,22.2,17,2
top-drc-seed1,212,241.9,20.1,24,2
top-drc-seed1,213,54.3,337.5,5,33
top-drc-seed1,214,44.5,5.9,4,0
top-drc-seed1,215,251.9,195.0,25,19
top-drc-seed1,216,55.3,258.4,5,25
top-drc-seed1,217,34.6,28.3,3,2
top-drc-seed1,218,33.4,5.9,3,0
top-drc-seed1,219,241.8,262.0,24,26
top-drc-seed1,220,282.7,268.7,28,26
top-drc-seed1,221,171.9,271.3,17,27
top-drc-seed1,222,249.6,92.1,24,9
top-drc-seed1,223,24.9,162.7,2,16
top-drc-seed1,224,14.9,6.1,1,0
top-drc-seed1,225,172.0,327.0,17,32
top-drc-seed1,226,44.5,315.2,4,31
top-drc-seed1,227,310.1,352.6,31,35
top-drc-seed1,228,282.7,329.1,28,32
top-drc-seed1,229,282.8,194.2,28,19
top-drc-seed1,230,249.7,317.3,24,31
top-drc-seed2,0,160.9,172.0,16,17
top-drc-seed2,1,172.8,174.0,17,17
top-drc-seed2,2,153.1,183.9,15,18
top-drc-seed2,3,153.2,175.9,15,17
top-drc-seed2,4,153.0,193.5,15,19
top-drc-seed2,5,172.9,186.0,17,18
top-drc-seed2,6,160.9,182.9,16,18
top-drc-seed2,7,144.5,194.7,14,19
top-drc-seed2,8,153.2,165.2,15,16
top-drc-seed2,9,172.8,196.6,17,19
top-drc-seed2,10,143.6,184.2,14,18
top-drc-seed2,11,161.0,193.7,16,19
top-drc-seed2,12,160.9,165.2,16,16
top-drc-seed2,13,153.1,204.2,15,20
top-drc-seed2,14,153.1,155.1,15,15
top-drc-seed2,15,143.6,173.2,14,17
top-drc-seed2,16,144.5,205.9,14,20
top-drc-seed2,17,173.0,202.8,17,20
top-drc-seed2,18,182.5,174.4,18,17
top-drc-seed2,19,161.0,156.7,16,15
top-drc-seed2,20,193.3,171.8,19,17
top-drc-seed2,21,133.3,194.4,13,19
top-drc-seed2,22,194.2,164.2,19,16
top-drc-seed2,23,172.8,164.4,17,16
top-drc-seed2,24,160.9,205.0,16,20
top-drc-seed2,25,172.7,143.2,17,14
top-drc-seed2,26,182.7,194.3,18,19
top-drc-seed2,27,133.4,206.8,13,20
top-drc-seed2,28,133.2,155.3,13,15
top-drc-seed2,29,182.6,185.9,18,18
top-drc-seed2,30,194.0,134.5,19,13
top-drc-seed2,31,153.1,145.7,15,14
top-drc-seed2,32,182.7,165.1,18,16
top-drc-seed2,33,182.7,203.7,18,20
top-drc-seed2,34,144.5,166.1,14,16
top-drc-seed2,35,133.3,171.0,13,17
top-drc-seed2,36,160.9,144.6,16,14
top-drc-seed2,37,133.4,185.4,13,18
top-drc-seed2,38,172.9,153.4,17,15
top-drc-seed2,39,193.3,183.7,19,18
top-drc-seed2,40,133.3,164.7,13,16
top-drc-seed2,41,194.1,152.7,19,15
top-drc-seed2,42,194.0,195.3,19,19
top-drc-seed2,43,144.4,214.1,14,21
top-drc-seed2,44,182.8,155.7,18,15
top-drc-seed2,45,123.4,131.1,12,13
top-drc-seed2,46,133.4,215.6,13,21
top-drc-seed2,47,182.5,213.2,18,21
top-drc-seed2,48,153.1,213.7,15,21
top-drc-seed2,49,194.0,205.4,19,20
top-drc-seed2,50,173.0,214.1,17,21
top-drc-seed2,51,144.4,145.1,14,14
top-drc-seed2,52,182.4,144.9,18,14
top-drc-seed2,53,194.0,214.2,19,21
top-drc-seed2,54,123.5,172.1,12,17
top-drc-seed2,55,194.0,144.3,19,14
top-drc-seed2,56,123.8,205.1,12,20
top-drc-seed2,57,123.4,195.7,12,19
top-drc-seed2,58,182.7,130.1,18,13
top-drc-seed2,59,123.5,184.7,12,18
top-drc-seed2,60,133.2,143.8,13,14
top-drc-seed2,61,123.5,144.2,12,14
top-drc-seed2,62,153.2,131.6,15,13
top-drc-seed2,63,161.0,130.2,16,13
top-drc-seed2,64,172.9,130.8,17,13
top-drc-seed2,65,133.4,224.5,13,22
top-drc-seed2,66,161.1,216.5,16,21
top-drc-seed2,67,123.5,163.4,12,16
top-drc-seed2,68,144.4,228.3,14,22
top-drc-seed2,69,133.0,130.8,13,13
top-drc-seed2,70,172.9,227.9,17,22
top-drc-seed2,71,194.0,224.1,19,22
top-drc-seed2,72,182.6,228.2,18,22
top-drc-seed2,73,153.0,225.9,15,22
top-drc-seed2,74,123.4,226.1,12,22
top-drc-seed2,75,202.4,164.3,20,16
top-drc-seed2,76,202.4,134.5,20,13
top-drc-seed2,77,202.4,194.3,20,19
top-drc-seed2,78,202.6,174.3,20,17
top-drc-seed2,79,202.4,154.4,20,15
top-drc-seed2,80,111.4,194.3,11,19
top-drc-seed2,81,202.4,144.4,20,14
top-drc-seed2,82,111.3,154.4,11,15
top-drc-seed2,83,111.3,164.3,11,16
top-drc-seed2,84,202.4,224.1,20,22
top-drc-seed2,85,202.4,184.3,20,18
top-drc-seed2,86,111.4,224.1,11,22
top-drc-seed2,87,202.4,214.1,20,21
top-drc-seed2,88,308.1,164.3,30,16
top-drc-seed2,89,111.2,184.3,11,18
top-drc-seed2,90,111.3,174.3,11,17
top-drc-seed2,91,310.0,154.4,31,15
top-drc-seed2,92,305.8,174.3,30,17
top-drc-seed2,93,310.3,124.5,31,12
top-drc-seed2,94,123.5,232.5,12,23
top-drc-seed2,95,123.5,124.9,12,12
top-drc-seed2,96,133.3,125.2,13,12
top-drc-seed2,97,193.2,125.2,19,12
top-drc-seed2,98,301.3,174.3,30,17
top-drc-seed2,99,153.1,125.8,15,12
top-drc-seed2,100,172.7,124.8,17,12
top-drc-seed2,101,193.3,233.3,19,23
top-drc-seed2,102,310.0,104.6,31,10
top-drc-seed2,103,153.1,231.0,15,23
top-drc-seed2,104,143.7,125.5,14,12
top-drc-seed2,105,162.9,125.6,16,12
top-drc-seed2,106,212.3,184.3,21,18
top-drc-seed2,107,301.2,124.5,30,12
top-drc-seed2,108,143.7,352.4,14,35
top-drc-seed2,109,172.8,229.4,17,22
top-drc-seed2,110,310.0,194.3,31,19
top-drc-seed2,111,162.9,231.5,16,23
top-drc-seed2,112,113.6,235.3,11,23
top-drc-seed2,113,74.0,174.4,7,17
top-drc-seed2,114,83.9,171.3,8,17
top-drc-seed2,115,123.6,352.2,12,35
top-drc-seed2,116,6.0,273.9,0,27
top-drc-seed2,117,222.2,172.3,22,17
top-drc-seed2,118,212.4,263.9,21,26
top-drc-seed2,119,6.0,253.9,0,25
top-drc-seed2,120,301.3,293.8,30,29
top-drc-seed2,121,6.0,263.9,0,26
top-drc-seed2,122,6.1,244.1,0,24
top-drc-seed2,123,310.1,273.9,31,27
top-drc-seed2,124,6.6,283.9,0,28
top-drc-seed2,125,199.1,353.0,19,35
top-drc-seed2,126,64.2,174.5,6,17
top-drc-seed2,127,14.8,234.1,1,23
top-drc-seed2,128,232.1,235.0,23,23
top-drc-seed2,129,6.0,29.7,0,2
top-drc-seed2,130,301.2,54.8,30,5
top-drc-seed2,131,14.7,303.8,1,30
top-drc-seed2,132,301.2,64.8,30,6
top-drc-seed2,133,241.9,176.4,24,17
top-drc-seed2,134,7.4,54.8,0,5
top-drc-seed2,135,9.2,74.7,0,7
top-drc-seed2,136,93.7,184.3,9,18
top-drc-seed2,137,309.5,293.8,30,29
top-drc-seed2,138,304.9,244.1,30,24
top-drc-seed2,139,103.6,184.3,10,18
top-drc-seed2,140,301.2,194.3,30,19
top-drc-seed2,141,113.6,94.6,11,9
top-drc-seed2,142,6.0,194.3,0,19
top-drc-seed2,143,6.0,94.6,0,9
top-drc-seed2,144,74.1,234.3,7,23
top-drc-seed2,145,310.0,313.7,31,31
top-drc-seed2,146,6.3,174.3,0,17
top-drc-seed2,147,212.4,154.4,21,15
top-drc-seed2,148,232.0,116.0,23,11
top-drc-seed2,149,143.4,239.9,14,23
top-drc-seed2,150,143.3,118.6,14,11
top-drc-seed2,151,105.2,263.9,10,26
top-drc-seed2,152,162.9,118.9,16,11
top-drc-seed2,153,192.5,114.5,19,11
top-drc-seed2,154,64.2,183.2,6,18
top-drc-seed2,155,14.7,64.8,1,6
top-drc-seed2,156,9.1,293.8,0,29
top-drc-seed2,157,113.6,303.8,11,30
top-drc-seed2,158,251.8,232.1,25,23
top-drc-seed2,159,14.8,124.5,1,12
top-drc-seed2,160,215.2,104.6,21,10
top-drc-seed2,161,123.3,346.6,12,34
top-drc-seed2,162,212.4,54.8,21,5
top-drc-seed2,163,204.5,263.9,20,26
top-drc-seed2,164,113.7,54.8,11,5
top-drc-seed2,165,113.7,74.7,11,7
top-drc-seed2,166,212.3,64.8,21,6
top-drc-seed2,167,212.3,74.7,21,7
top-drc-seed2,168,113.7,323.7,11,32
top-drc-seed2,169,83.9,245.4,8,24
top-drc-seed2,170,212.3,293.8,21,29
top-drc-seed2,171,54.4,183.1,5,18
top-drc-seed2,172,291.2,114.0,29,11
top-drc-seed2,173,14.8,84.6,1,8
top-drc-seed2,174,203.6,94.6,20,9
top-drc-seed2,175,212.5,273.9,21,27
top-drc-seed2,176,301.2,144.5,30,14
top-drc-seed2,177,113.8,273.9,11,27
top-drc-seed2,178,294.6,214.1,29,21
top-drc-seed2,179,6.0,343.6,0,34
top-drc-seed2,180,310.0,323.7,31,32
top-drc-seed2,181,113.6,283.9,11,28
top-drc-seed2,182,103.6,303.8,10,30
top-drc-seed2,183,281.4,243.4,28,24
top-drc-seed2,184,74.0,116.9,7,11
top-drc-seed2,185,105.2,313.8,10,31
top-drc-seed2,186,54.3,233.8,5,23
top-drc-seed2,187,143.2,303.0,14,30
top-drc-seed2,188,202.5,273.9,20,27
top-drc-seed2,189,104.2,104.6,10,10
top-drc-seed2,190,192.5,54.8,19,5
top-drc-seed2,191,310.0,24.8,31,2
top-drc-seed2,192,64.2,64.4,6,6
top-drc-seed2,193,14.7,24.9,1,2
top-drc-seed2,194,212.5,313.8,21,31
top-drc-seed2,195,261.6,294.2,26,29
top-drc-seed2,196,261.7,57.5,26,5
top-drc-seed2,197,14.8,323.7,1,32
top-drc-seed2,198,241.9,58.0,24,5
top-drc-seed2,199,241.9,301.4,24,30
top-drc-seed2,200,83.9,164.3,8,16
top-drc-seed2,201,233.1,77.3,23,7
top-drc-seed2,202,44.5,137.6,4,13
top-drc-seed2,203,192.4,260.6,19,26
top-drc-seed2,204,172.0,254.0,17,25
top-drc-seed2,205,64.1,266.8,6,26
top-drc-seed2,206,271.6,31.7,27,3
top-drc-seed2,207,261.7,207.3,26,20
top-drc-seed2,208,83.9,204.1,8,20
top-drc-seed2,209,261.4,351.4,26,35
top-drc-seed2,210,84.3,29.5,8,2
top-drc-seed2,211,261.7,331.2,26,33
top-drc-seed2,212,80.1,216.7,8,21
top-drc-seed2,213,55.3,258.4,5,25
top-drc-seed2,214,155.4,87.6,15,8
top-drc-seed2,215,34.6,198.1,3,19
top-drc-seed2,216,233.1,268.3,23,26
top-drc-seed2,217,93.5,323.8,9,32
top-drc-seed2,218,155.3,27.6,15,2
top-drc-seed2,219,93.5,317.1,9,31
top-drc-seed2,220,192.5,40.2,19,4
top-drc-seed2,221,133.3,321.1,13,32
top-drc-seed2,222,54.3,337.5,5,33
top-drc-seed2,223,44.4,83.4,4,8
top-drc-seed2,224,163.0,317.2,16,31
top-drc-seed2,225,34.6,28.3,3,2
top-drc-seed2,226,233.1,97.1,23,9
top-drc-seed2,227,291.3,101.2,29,10
top-drc-seed2,228,285.8,136.5,28,13
top-drc-seed2,229,71.9,254.0,7,25
top-drc-seed2,230,192.5,43.0,19,4
