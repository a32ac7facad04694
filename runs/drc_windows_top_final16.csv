# written by scripts/drc_windows.py from the sign-off runs' window clips
run,window,centre_x_um,centre_y_um,cell_x,cell_y
top-signoff-23,0,153.1,184.0,15,18
top-signoff-23,1,153.2,174.3,15,17
top-signoff-23,2,172.8,183.6,17,18
top-signoff-23,3,160.9,172.9,16,17
top-signoff-23,4,160.8,183.5,16,18
top-signoff-23,5,153.1,194.3,15,19
top-signoff-23,6,172.9,193.5,17,19
top-signoff-23,7,172.8,172.0,17,17
top-signoff-23,8,144.4,195.5,14,19
top-signoff-23,9,161.0,196.8,16,19
top-signoff-23,10,143.7,175.9,14,17
top-signoff-23,11,182.7,185.3,18,18
top-signoff-23,12,143.7,184.2,14,18
top-signoff-23,13,153.0,164.9,15,16
top-signoff-23,14,160.9,165.6,16,16
top-signoff-23,15,172.8,203.4,17,20
top-signoff-23,16,133.4,181.1,13,18
top-signoff-23,17,160.9,206.0,16,20
top-signoff-23,18,182.8,189.6,18,18
top-signoff-23,19,144.4,163.0,14,16
top-signoff-23,20,173.1,164.3,17,16
top-signoff-23,21,173.0,153.7,17,15
top-signoff-23,22,153.0,214.1,15,21
top-signoff-23,23,144.4,204.2,14,20
top-signoff-23,24,194.1,205.1,19,20
top-signoff-23,25,182.8,176.0,18,17
top-signoff-23,26,153.0,208.2,15,20
top-signoff-23,27,133.3,202.6,13,20
top-signoff-23,28,133.4,189.2,13,18
top-signoff-23,29,172.8,215.4,17,21
top-signoff-23,30,182.8,213.9,18,21
top-signoff-23,31,160.8,154.4,16,15
top-signoff-23,32,193.3,182.8,19,18
top-signoff-23,33,133.3,140.6,13,14
top-signoff-23,34,182.7,203.5,18,20
top-signoff-23,35,193.4,175.7,19,17
top-signoff-23,36,153.0,156.9,15,15
top-signoff-23,37,182.7,155.3,18,15
top-signoff-23,38,133.6,174.3,13,17
top-signoff-23,39,161.0,143.7,16,14
top-signoff-23,40,153.1,144.1,15,14
top-signoff-23,41,194.1,195.6,19,19
top-signoff-23,42,194.1,153.1,19,15
top-signoff-23,43,144.5,228.3,14,22
top-signoff-23,44,182.9,165.4,18,16
top-signoff-23,45,182.7,144.5,18,14
top-signoff-23,46,133.4,166.3,13,16
top-signoff-23,47,144.4,215.2,14,21
top-signoff-23,48,123.4,181.5,12,18
top-signoff-23,49,153.0,134.0,15,13
top-signoff-23,50,144.5,144.1,14,14
top-signoff-23,51,123.6,194.3,12,19
top-signoff-23,52,123.4,174.3,12,17
top-signoff-23,53,123.4,134.3,12,13
top-signoff-23,54,194.1,165.0,19,16
top-signoff-23,55,153.1,219.7,15,21
top-signoff-23,56,144.2,154.2,14,15
top-signoff-23,57,194.0,131.6,19,13
top-signoff-23,58,123.5,166.3,12,16
top-signoff-23,59,194.0,214.7,19,21
top-signoff-23,60,144.4,129.6,14,12
top-signoff-23,61,160.9,131.2,16,13
top-signoff-23,62,194.0,144.8,19,14
top-signoff-23,63,123.5,144.9,12,14
top-signoff-23,64,123.7,202.7,12,20
top-signoff-23,65,123.2,152.0,12,15
top-signoff-23,66,133.3,228.7,13,22
top-signoff-23,67,133.5,214.8,13,21
top-signoff-23,68,194.0,226.7,19,22
top-signoff-23,69,123.4,213.3,12,21
top-signoff-23,70,172.7,143.7,17,14
top-signoff-23,71,133.4,154.4,13,15
top-signoff-23,72,172.9,133.2,17,13
top-signoff-23,73,182.8,130.7,18,13
top-signoff-23,74,161.0,214.1,16,21
top-signoff-23,75,160.9,226.3,16,22
top-signoff-23,76,133.3,134.5,13,13
top-signoff-23,77,182.8,227.6,18,22
top-signoff-23,78,123.4,224.1,12,22
top-signoff-23,79,202.5,164.3,20,16
top-signoff-23,80,202.4,174.3,20,17
top-signoff-23,81,202.4,194.3,20,19
top-signoff-23,82,202.4,204.1,20,20
top-signoff-23,83,202.5,184.3,20,18
top-signoff-23,84,202.4,154.4,20,15
top-signoff-23,85,111.3,164.3,11,16
top-signoff-23,86,111.3,154.4,11,15
top-signoff-23,87,111.4,134.5,11,13
top-signoff-23,88,111.3,194.3,11,19
top-signoff-23,89,202.4,214.1,20,21
top-signoff-23,90,202.3,134.5,20,13
top-signoff-23,91,111.3,174.3,11,17
top-signoff-23,92,202.4,224.1,20,22
top-signoff-23,93,111.3,144.4,11,14
top-signoff-23,94,111.3,214.1,11,21
top-signoff-23,95,111.1,184.3,11,18
top-signoff-23,96,310.5,174.3,31,17
top-signoff-23,97,310.2,184.3,31,18
top-signoff-23,98,123.5,125.2,12,12
top-signoff-23,99,310.0,154.4,31,15
top-signoff-23,100,143.7,352.3,14,35
top-signoff-23,101,133.3,229.7,13,22
top-signoff-23,102,153.1,126.1,15,12
top-signoff-23,103,162.9,125.3,16,12
top-signoff-23,104,301.3,174.3,30,17
top-signoff-23,105,310.0,134.5,31,13
top-signoff-23,106,172.8,125.6,17,12
top-signoff-23,107,153.0,229.4,15,22
top-signoff-23,108,301.3,124.5,30,12
top-signoff-23,109,310.0,144.4,31,14
top-signoff-23,110,310.0,194.3,31,19
top-signoff-23,111,153.1,352.4,15,35
top-signoff-23,112,310.0,273.9,31,27
top-signoff-23,113,113.6,123.2,11,12
top-signoff-23,114,310.0,104.6,31,10
top-signoff-23,115,301.2,234.1,30,23
top-signoff-23,116,301.2,114.5,30,11
top-signoff-23,117,6.1,244.1,0,24
top-signoff-23,118,113.6,235.3,11,23
top-signoff-23,119,6.0,263.9,0,26
top-signoff-23,120,14.9,293.8,1,29
top-signoff-23,121,310.0,224.1,31,22
top-signoff-23,122,6.0,24.8,0,2
top-signoff-23,123,6.0,84.6,0,8
top-signoff-23,124,9.1,74.7,0,7
top-signoff-23,125,301.2,244.1,30,24
top-signoff-23,126,6.2,124.5,0,12
top-signoff-23,127,123.3,352.2,12,35
top-signoff-23,128,6.0,104.6,0,10
top-signoff-23,129,7.1,184.3,0,18
top-signoff-23,130,301.2,64.8,30,6
top-signoff-23,131,14.7,174.3,1,17
top-signoff-23,132,6.0,224.1,0,22
top-signoff-23,133,5.5,283.9,0,28
top-signoff-23,134,212.3,184.3,21,18
top-signoff-23,135,222.2,125.5,22,12
top-signoff-23,136,14.7,114.5,1,11
top-signoff-23,137,6.0,214.1,0,21
top-signoff-23,138,143.2,339.2,14,33
top-signoff-23,139,14.9,124.5,1,12
top-signoff-23,140,14.6,263.9,1,26
top-signoff-23,141,94.0,235.7,9,23
top-signoff-23,142,310.1,263.9,31,26
top-signoff-23,143,5.9,15.0,0,1
top-signoff-23,144,83.9,187.9,8,18
top-signoff-23,145,153.0,343.6,15,34
top-signoff-23,146,192.5,114.5,19,11
top-signoff-23,147,241.9,123.9,24,12
top-signoff-23,148,232.0,183.6,23,18
top-signoff-23,149,212.3,114.5,21,11
top-signoff-23,150,113.7,303.8,11,30
top-signoff-23,151,64.2,174.2,6,17
top-signoff-23,152,113.6,64.8,11,6
top-signoff-23,153,309.7,44.8,30,4
top-signoff-23,154,192.5,244.1,19,24
top-signoff-23,155,74.0,175.2,7,17
top-signoff-23,156,212.3,64.8,21,6
top-signoff-23,157,241.9,182.8,24,18
top-signoff-23,158,14.7,54.8,1,5
top-signoff-23,159,310.0,34.8,31,3
top-signoff-23,160,74.0,183.0,7,18
top-signoff-23,161,212.3,54.8,21,5
top-signoff-23,162,215.2,104.6,21,10
top-signoff-23,163,105.2,263.9,10,26
top-signoff-23,164,103.5,214.1,10,21
top-signoff-23,165,251.7,174.1,25,17
top-signoff-23,166,123.4,116.6,12,11
top-signoff-23,167,241.9,233.0,24,23
top-signoff-23,168,123.4,241.6,12,24
top-signoff-23,169,291.3,124.4,29,12
top-signoff-23,170,34.7,233.3,3,23
top-signoff-23,171,34.6,176.3,3,17
top-signoff-23,172,212.3,343.6,21,34
top-signoff-23,173,271.6,124.3,27,12
top-signoff-23,174,24.7,235.0,2,23
top-signoff-23,175,172.9,240.2,17,24
top-signoff-23,176,14.7,104.6,1,10
top-signoff-23,177,123.4,57.6,12,5
top-signoff-23,178,24.7,294.6,2,29
top-signoff-23,179,182.4,294.6,18,29
top-signoff-23,180,54.3,232.4,5,23
top-signoff-23,181,64.2,294.2,6,29
top-signoff-23,182,24.7,124.8,2,12
top-signoff-23,183,172.8,294.6,17,29
top-signoff-23,184,44.4,230.6,4,23
top-signoff-23,185,241.9,64.4,24,6
top-signoff-23,186,271.5,116.8,27,11
top-signoff-23,187,100.7,273.9,10,27
top-signoff-23,188,34.6,294.2,3,29
top-signoff-23,189,105.2,34.8,10,3
top-signoff-23,190,222.2,64.0,22,6
top-signoff-23,191,74.0,116.0,7,11
top-signoff-23,192,212.5,313.8,21,31
top-signoff-23,193,83.9,302.4,8,30
top-signoff-23,194,143.2,54.7,14,5
top-signoff-23,195,291.3,308.7,29,30
top-signoff-23,196,44.5,117.2,4,11
top-signoff-23,197,14.8,343.6,1,34
top-signoff-23,198,212.4,6.1,21,0
top-signoff-23,199,133.3,79.8,13,7
top-signoff-23,200,143.1,79.0,14,7
top-signoff-23,201,222.3,331.1,22,33
top-signoff-23,202,222.4,324.6,22,32
top-signoff-23,203,163.0,16.6,16,1
top-signoff-23,204,287.0,28.3,28,2
top-signoff-23,205,143.1,274.0,14,27
top-signoff-23,206,74.2,133.1,7,13
top-signoff-23,207,172.0,37.5,17,3
top-signoff-23,208,172.0,104.6,17,10
top-signoff-23,209,241.9,152.1,24,15
top-signoff-23,210,64.1,257.3,6,25
top-signoff-23,211,261.7,217.4,26,21
top-signoff-23,212,271.5,22.2,27,2
top-signoff-23,213,182.9,268.7,18,26
top-signoff-23,214,74.2,352.8,7,35
top-signoff-23,215,84.3,29.5,8,2
top-signoff-23,216,261.7,163.1,26,16
top-signoff-23,217,93.5,263.9,9,26
top-signoff-23,218,261.8,265.9,26,26
top-signoff-23,219,64.2,351.4,6,35
top-signoff-23,220,143.1,284.5,14,28
top-signoff-23,221,261.4,7.2,26,0
top-signoff-23,222,182.9,327.1,18,32
top-signoff-23,223,271.5,134.4,27,13
top-signoff-23,224,291.3,317.0,29,31
top-signoff-23,225,271.7,37.1,27,3
top-signoff-23,226,291.1,351.4,29,35
top-signoff-23,227,64.1,213.0,6,21
top-signoff-23,228,22.3,314.1,2,31
top-signoff-23,229,249.7,102.8,24,10
top-signoff-23,230,291.3,342.1,29,34
top-drc16-seed1,0,153.1,184.0,15,18
top-drc16-seed1,1,153.2,174.3,15,17
top-drc16-seed1,2,172.8,183.6,17,18
top-drc16-seed1,3,160.9,172.9,16,17
top-drc16-seed1,4,160.8,183.5,16,18
top-drc16-seed1,5,153.1,194.3,15,19
top-drc16-seed1,6,172.8,172.0,17,17
top-drc16-seed1,7,172.9,193.5,17,19
top-drc16-seed1,8,144.4,195.5,14,19
top-drc16-seed1,9,161.0,196.8,16,19
top-drc16-seed1,10,143.7,175.9,14,17
top-drc16-seed1,11,182.7,185.3,18,18
top-drc16-seed1,12,143.7,184.2,14,18
top-drc16-seed1,13,153.0,164.9,15,16
top-drc16-seed1,14,160.9,165.6,16,16
top-drc16-seed1,15,172.8,203.4,17,20
top-drc16-seed1,16,133.4,181.1,13,18
top-drc16-seed1,17,160.9,206.0,16,20
top-drc16-seed1,18,182.8,189.6,18,18
top-drc16-seed1,19,144.4,163.0,14,16
top-drc16-seed1,20,173.1,164.3,17,16
top-drc16-seed1,21,173.0,153.7,17,15
top-drc16-seed1,22,153.0,214.1,15,21
top-drc16-seed1,23,144.4,204.2,14,20
top-drc16-seed1,24,194.1,205.1,19,20
top-drc16-seed1,25,182.8,176.0,18,17
top-drc16-seed1,26,153.0,208.2,15,20
top-drc16-seed1,27,133.3,202.6,13,20
top-drc16-seed1,28,133.4,189.2,13,18
top-drc16-seed1,29,172.8,215.4,17,21
top-drc16-seed1,30,182.8,213.9,18,21
top-drc16-seed1,31,160.8,154.4,16,15
top-drc16-seed1,32,193.3,182.8,19,18
top-drc16-seed1,33,133.3,140.6,13,14
top-drc16-seed1,34,182.7,203.5,18,20
top-drc16-seed1,35,193.4,175.7,19,17
top-drc16-seed1,36,153.0,156.9,15,15
top-drc16-seed1,37,182.7,155.3,18,15
top-drc16-seed1,38,133.6,174.3,13,17
top-drc16-seed1,39,161.0,143.7,16,14
top-drc16-seed1,40,153.1,144.1,15,14
top-drc16-seed1,41,194.1,195.6,19,19
top-drc16-seed1,42,194.1,153.1,19,15
top-drc16-seed1,43,144.5,228.3,14,22
top-drc16-seed1,44,182.9,165.4,18,16
top-drc16-seed1,45,182.7,144.5,18,14
top-drc16-seed1,46,133.4,166.3,13,16
top-drc16-seed1,47,144.4,215.2,14,21
top-drc16-seed1,48,123.4,181.5,12,18
top-drc16-seed1,49,153.0,134.0,15,13
top-drc16-seed1,50,144.5,144.1,14,14
top-drc16-seed1,51,123.6,194.3,12,19
top-drc16-seed1,52,123.4,174.3,12,17
top-drc16-seed1,53,123.4,134.3,12,13
top-drc16-seed1,54,194.1,165.0,19,16
top-drc16-seed1,55,153.1,219.7,15,21
top-drc16-seed1,56,144.2,154.2,14,15
top-drc16-seed1,57,194.0,131.6,19,13
top-drc16-seed1,58,123.5,166.3,12,16
top-drc16-seed1,59,194.0,214.7,19,21
top-drc16-seed1,60,144.4,129.6,14,12
top-drc16-seed1,61,160.9,131.2,16,13
top-drc16-seed1,62,194.0,144.8,19,14
top-drc16-seed1,63,123.5,144.9,12,14
top-drc16-seed1,64,123.7,202.7,12,20
top-drc16-seed1,65,123.2,152.0,12,15
top-drc16-seed1,66,133.3,228.7,13,22
top-drc16-seed1,67,133.5,214.8,13,21
top-drc16-seed1,68,194.0,226.7,19,22
top-drc16-seed1,69,123.4,213.3,12,21
top-drc16-seed1,70,172.7,143.7,17,14
top-drc16-seed1,71,133.4,154.4,13,15
top-drc16-seed1,72,172.9,133.2,17,13
top-drc16-seed1,73,182.8,130.7,18,13
top-drc16-seed1,74,161.0,214.1,16,21
top-drc16-seed1,75,172.9,224.6,17,22
top-drc16-seed1,76,160.9,226.3,16,22
top-drc16-seed1,77,133.3,134.5,13,13
top-drc16-seed1,78,182.8,227.6,18,22
top-drc16-seed1,79,123.4,224.1,12,22
top-drc16-seed1,80,202.5,164.3,20,16
top-drc16-seed1,81,202.4,174.3,20,17
top-drc16-seed1,82,202.4,194.3,20,19
top-drc16-seed1,83,202.5,184.3,20,18
top-drc16-seed1,84,202.4,154.4,20,15
top-drc16-seed1,85,111.3,164.3,11,16
top-drc16-seed1,86,111.3,154.4,11,15
top-drc16-seed1,87,111.4,134.5,11,13
top-drc16-seed1,88,111.4,204.1,11,20
top-drc16-seed1,89,111.3,194.3,11,19
top-drc16-seed1,90,202.4,214.1,20,21
top-drc16-seed1,91,202.4,224.1,20,22
top-drc16-seed1,92,111.3,144.4,11,14
top-drc16-seed1,93,111.1,184.3,11,18
top-drc16-seed1,94,310.5,174.3,31,17
top-drc16-seed1,95,310.2,184.3,31,18
top-drc16-seed1,96,308.8,164.3,30,16
top-drc16-seed1,97,123.5,125.2,12,12
top-drc16-seed1,98,310.0,204.1,31,20
top-drc16-seed1,99,132.8,352.2,13,35
top-drc16-seed1,100,310.0,154.4,31,15
top-drc16-seed1,101,143.7,352.3,14,35
top-drc16-seed1,102,133.3,229.7,13,22
top-drc16-seed1,103,301.3,184.3,30,18
top-drc16-seed1,104,182.6,125.2,18,12
top-drc16-seed1,105,162.9,125.3,16,12
top-drc16-seed1,106,193.3,125.1,19,12
top-drc16-seed1,107,310.0,134.5,31,13
top-drc16-seed1,108,172.8,125.6,17,12
top-drc16-seed1,109,143.7,231.9,14,23
top-drc16-seed1,110,162.8,230.4,16,23
top-drc16-seed1,111,193.3,232.0,19,23
top-drc16-seed1,112,310.0,144.4,31,14
top-drc16-seed1,113,310.3,244.1,31,24
top-drc16-seed1,114,172.7,231.7,17,23
top-drc16-seed1,115,212.3,174.3,21,17
top-drc16-seed1,116,310.1,293.8,31,29
top-drc16-seed1,117,113.6,123.2,11,12
top-drc16-seed1,118,310.0,104.6,31,10
top-drc16-seed1,119,6.0,253.9,0,25
top-drc16-seed1,120,6.0,273.9,0,27
top-drc16-seed1,121,301.3,293.8,30,29
top-drc16-seed1,122,202.4,124.5,20,12
top-drc16-seed1,123,113.6,235.3,11,23
top-drc16-seed1,124,6.0,263.9,0,26
top-drc16-seed1,125,14.9,293.8,1,29
top-drc16-seed1,126,310.2,124.5,31,12
top-drc16-seed1,127,6.0,303.8,0,30
top-drc16-seed1,128,14.7,244.1,1,24
top-drc16-seed1,129,305.2,283.9,30,28
top-drc16-seed1,130,202.5,353.0,20,35
top-drc16-seed1,131,6.0,313.7,0,31
top-drc16-seed1,132,212.4,124.5,21,12
top-drc16-seed1,133,310.3,54.8,31,5
top-drc16-seed1,134,6.0,44.8,0,4
top-drc16-seed1,135,16.4,234.1,1,23
top-drc16-seed1,136,6.0,194.3,0,19
top-drc16-seed1,137,6.1,64.8,0,6
top-drc16-seed1,138,8.3,114.5,0,11
top-drc16-seed1,139,6.0,154.4,0,15
top-drc16-seed1,140,123.3,352.2,12,35
top-drc16-seed1,141,6.0,94.6,0,9
top-drc16-seed1,142,301.2,54.8,30,5
top-drc16-seed1,143,6.0,224.1,0,22
top-drc16-seed1,144,133.3,338.7,13,33
top-drc16-seed1,145,222.2,125.5,22,12
top-drc16-seed1,146,14.7,114.5,1,11
top-drc16-seed1,147,103.5,184.3,10,18
top-drc16-seed1,148,6.0,214.1,0,21
top-drc16-seed1,149,6.0,164.3,0,16
top-drc16-seed1,150,83.9,171.1,8,17
top-drc16-seed1,151,310.1,263.9,31,26
top-drc16-seed1,152,113.6,263.9,11,26
top-drc16-seed1,153,83.9,187.9,8,18
top-drc16-seed1,154,153.0,343.6,15,34
top-drc16-seed1,155,113.7,114.5,11,11
top-drc16-seed1,156,301.2,273.9,30,27
top-drc16-seed1,157,309.7,44.8,30,4
top-drc16-seed1,158,192.5,244.1,19,24
top-drc16-seed1,159,103.6,244.1,10,24
top-drc16-seed1,160,6.0,323.7,0,32
top-drc16-seed1,161,113.6,244.1,11,24
top-drc16-seed1,162,301.2,303.8,30,30
top-drc16-seed1,163,153.2,294.6,15,29
top-drc16-seed1,164,74.0,183.0,7,18
top-drc16-seed1,165,103.7,164.3,10,16
top-drc16-seed1,166,172.9,118.4,17,11
top-drc16-seed1,167,261.6,124.6,26,12
top-drc16-seed1,168,212.3,303.8,21,30
top-drc16-seed1,169,212.4,194.3,21,19
top-drc16-seed1,170,212.5,94.6,21,9
top-drc16-seed1,171,14.8,134.4,1,13
top-drc16-seed1,172,103.6,144.5,10,14
top-drc16-seed1,173,74.1,234.2,7,23
top-drc16-seed1,174,192.5,303.8,19,30
top-drc16-seed1,175,212.5,333.6,21,33
top-drc16-seed1,176,34.6,176.3,3,17
top-drc16-seed1,177,271.6,124.3,27,12
top-drc16-seed1,178,24.7,235.0,2,23
top-drc16-seed1,179,105.2,253.9,10,25
top-drc16-seed1,180,251.8,231.5,25,23
top-drc16-seed1,181,24.7,294.6,2,29
top-drc16-seed1,182,64.2,116.1,6,11
top-drc16-seed1,183,34.6,294.2,3,29
top-drc16-seed1,184,251.9,294.6,25,29
top-drc16-seed1,185,14.7,34.8,1,3
top-drc16-seed1,186,83.8,294.2,8,29
top-drc16-seed1,187,162.9,304.7,16,30
top-drc16-seed1,188,24.9,116.6,2,11
top-drc16-seed1,189,44.4,126.4,4,12
top-drc16-seed1,190,93.6,54.8,9,5
top-drc16-seed1,191,281.3,294.6,28,29
top-drc16-seed1,192,271.5,56.3,27,5
top-drc16-seed1,193,44.5,54.2,4,5
top-drc16-seed1,194,94.1,353.1,9,35
top-drc16-seed1,195,74.0,302.9,7,30
top-drc16-seed1,196,64.2,301.4,6,30
top-drc16-seed1,197,64.2,52.5,6,5
top-drc16-seed1,198,222.2,285.3,22,28
top-drc16-seed1,199,133.3,79.8,13,7
top-drc16-seed1,200,123.3,70.8,12,7
top-drc16-seed1,201,310.1,352.6,31,35
top-drc16-seed1,202,123.3,287.8,12,28
top-drc16-seed1,203,222.2,346.7,22,34
top-drc16-seed1,204,241.9,20.1,24,2
top-drc16-seed1,205,54.3,337.5,5,33
top-drc16-seed1,206,44.5,5.9,4,0
top-drc16-seed1,207,251.9,195.0,25,19
top-drc16-seed1,208,55.3,258.4,5,25
top-drc16-seed1,209,34.6,28.3,3,2
top-drc16-seed1,210,33.2,5.9,3,0
top-drc16-seed1,211,241.8,262.0,24,26
top-drc16-seed1,212,282.7,268.7,28,26
top-drc16-seed1,213,171.9,271.3,17,27
top-drc16-seed1,214,249.6,92.1,24,9
top-drc16-seed1,215,24.9,162.8,2,16
top-drc16-seed1,216,301.2,14.8,30,1
top-drc16-seed1,217,14.9,11.9,1,1
top-drc16-seed1,218,172.0,327.0,17,32
top-drc16-seed1,219,44.5,315.2,4,31
top-drc16-seed1,220,34.6,20.9,3,2
top-drc16-seed1,221,251.9,163.7,25,16
top-drc16-seed1,222,172.9,22.2,17,2
top-drc16-seed1,223,282.7,329.1,28,32
top-drc16-seed1,224,282.8,194.2,28,19
top-drc16-seed1,225,249.7,317.3,24,31
top-drc16-seed1,226,271.6,211.9,27,21
top-drc16-seed1,227,261.7,217.4,26,21
top-drc16-seed1,228,64.3,7.2,6,0
top-drc16-seed1,229,83.9,154.4,8,15
top-drc16-seed1,230,241.9,38.4,24,3
top-drc16-seed2,0,153.1,184.0,15,18
top-drc16-seed2,1,153.2,174.3,15,17
top-drc16-seed2,2,172.8,183.6,17,18
top-drc16-seed2,3,160.9,172.9,16,17
top-drc16-seed2,4,160.8,183.5,16,18
top-drc16-seed2,5,153.1,194.3,15,19
top-drc16-seed2,6,172.8,172.0,17,17
top-drc16-seed2,7,172.9,193.5,17,19
top-drc16-seed2,8,144.4,195.5,14,19
top-drc16-seed2,9,161.0,196.8,16,19
top-drc16-seed2,10,143.7,175.9,14,17
top-drc16-seed2,11,182.7,185.3,18,18
top-drc16-seed2,12,143.7,184.2,14,18
top-drc16-seed2,13,153.0,164.9,15,16
top-drc16-seed2,14,160.9,165.6,16,16
top-drc16-seed2,15,172.8,203.4,17,20
top-drc16-seed2,16,133.4,181.1,13,18
top-drc16-seed2,17,160.9,206.0,16,20
top-drc16-seed2,18,182.8,189.6,18,18
top-drc16-seed2,19,144.4,163.0,14,16
top-drc16-seed2,20,173.1,164.3,17,16
top-drc16-seed2,21,173.0,153.7,17,15
top-drc16-seed2,22,153.0,214.1,15,21
top-drc16-seed2,23,144.4,204.2,14,20
top-drc16-seed2,24,194.1,205.1,19,20
top-drc16-seed2,25,182.8,176.0,18,17
top-drc16-seed2,26,153.0,208.2,15,20
top-drc16-seed2,27,133.3,202.6,13,20
top-drc16-seed2,28,133.4,189.2,13,18
top-drc16-seed2,29,172.8,215.4,17,21
top-drc16-seed2,30,182.8,213.9,18,21
top-drc16-seed2,31,160.8,154.4,16,15
top-drc16-seed2,32,193.3,182.8,19,18
top-drc16-seed2,33,133.3,140.6,13,14
top-drc16-seed2,34,182.7,203.5,18,20
top-drc16-seed2,35,193.4,175.7,19,17
top-drc16-seed2,36,153.0,156.9,15,15
top-drc16-seed2,37,182.7,155.3,18,15
top-drc16-seed2,38,133.6,174.3,13,17
top-drc16-seed2,39,161.0,143.7,16,14
top-drc16-seed2,40,153.1,144.1,15,14
top-drc16-seed2,41,194.1,195.6,19,19
top-drc16-seed2,42,194.1,153.1,19,15
top-drc16-seed2,43,144.5,228.3,14,22
top-drc16-seed2,44,182.9,165.4,18,16
top-drc16-seed2,45,182.7,144.5,18,14
top-drc16-seed2,46,133.4,166.3,13,16
top-drc16-seed2,47,144.4,215.2,14,21
top-drc16-seed2,48,123.4,181.5,12,18
top-drc16-seed2,49,153.0,134.0,15,13
top-drc16-seed2,50,144.5,144.1,14,14
top-drc16-seed2,51,123.6,194.3,12,19
top-drc16-seed2,52,123.4,174.3,12,17
top-drc16-seed2,53,123.4,134.3,12,13
top-drc16-seed2,54,194.1,165.0,19,16
top-drc16-seed2,55,153.1,219.7,15,21
top-drc16-seed2,56,194.0,131.6,19,13
top-drc16-seed2,57,123.5,166.3,12,16
top-drc16-seed2,58,194.0,214.7,19,21
top-drc16-seed2,59,160.9,131.2,16,13
top-drc16-seed2,60,194.0,144.8,19,14
top-drc16-seed2,61,123.5,144.9,12,14
top-drc16-seed2,62,123.7,202.7,12,20
top-drc16-seed2,63,133.3,228.7,13,22
top-drc16-seed2,64,133.5,214.8,13,21
top-drc16-seed2,65,194.0,226.7,19,22
top-drc16-seed2,66,172.7,143.7,17,14
top-drc16-seed2,67,133.4,154.4,13,15
top-drc16-seed2,68,172.9,133.2,17,13
top-drc16-seed2,69,182.8,130.7,18,13
top-drc16-seed2,70,161.0,214.1,16,21
top-drc16-seed2,71,172.9,224.6,17,22
top-drc16-seed2,72,133.3,134.5,13,13
top-drc16-seed2,73,182.8,227.6,18,22
top-drc16-seed2,74,123.4,224.1,12,22
top-drc16-seed2,75,202.5,164.3,20,16
top-drc16-seed2,76,202.4,174.3,20,17
top-drc16-seed2,77,202.4,194.3,20,19
top-drc16-seed2,78,202.5,184.3,20,18
top-drc16-seed2,79,202.4,154.4,20,15
top-drc16-seed2,80,111.3,164.3,11,16
top-drc16-seed2,81,202.7,144.4,20,14
top-drc16-seed2,82,111.3,154.4,11,15
top-drc16-seed2,83,111.3,194.3,11,19
top-drc16-seed2,84,202.4,214.1,20,21
top-drc16-seed2,85,202.3,134.5,20,13
top-drc16-seed2,86,111.3,174.3,11,17
top-drc16-seed2,87,202.4,224.1,20,22
top-drc16-seed2,88,111.4,224.1,11,22
top-drc16-seed2,89,111.1,184.3,11,18
top-drc16-seed2,90,310.5,174.3,31,17
top-drc16-seed2,91,308.8,164.3,30,16
top-drc16-seed2,92,123.5,125.2,12,12
top-drc16-seed2,93,133.3,128.1,13,12
top-drc16-seed2,94,310.0,204.1,31,20
top-drc16-seed2,95,310.0,154.4,31,15
top-drc16-seed2,96,143.7,352.3,14,35
top-drc16-seed2,97,153.1,126.1,15,12
top-drc16-seed2,98,162.9,125.3,16,12
top-drc16-seed2,99,193.3,125.1,19,12
top-drc16-seed2,100,301.3,174.3,30,17
top-drc16-seed2,101,143.6,126.9,14,12
top-drc16-seed2,102,172.8,125.6,17,12
top-drc16-seed2,103,153.0,229.4,15,22
top-drc16-seed2,104,301.3,124.5,30,12
top-drc16-seed2,105,162.8,230.4,16,23
top-drc16-seed2,106,193.3,232.0,19,23
top-drc16-seed2,107,310.0,144.4,31,14
top-drc16-seed2,108,310.3,244.1,31,24
top-drc16-seed2,109,310.1,293.8,31,29
top-drc16-seed2,110,310.0,194.3,31,19
top-drc16-seed2,111,153.1,352.4,15,35
top-drc16-seed2,112,310.0,273.9,31,27
top-drc16-seed2,113,310.0,104.6,31,10
top-drc16-seed2,114,6.0,253.9,0,25
top-drc16-seed2,115,6.0,273.9,0,27
top-drc16-seed2,116,6.1,244.1,0,24
top-drc16-seed2,117,301.3,293.8,30,29
top-drc16-seed2,118,113.6,235.3,11,23
top-drc16-seed2,119,6.0,263.9,0,26
top-drc16-seed2,120,310.2,124.5,31,12
top-drc16-seed2,121,202.5,353.0,20,35
top-drc16-seed2,122,301.3,204.1,30,20
top-drc16-seed2,123,6.0,24.8,0,2
top-drc16-seed2,124,14.8,234.1,1,23
top-drc16-seed2,125,9.1,74.7,0,7
top-drc16-seed2,126,6.1,54.8,0,5
top-drc16-seed2,127,6.0,194.3,0,19
top-drc16-seed2,128,14.8,303.8,1,30
top-drc16-seed2,129,6.1,64.8,0,6
top-drc16-seed2,130,123.3,352.2,12,35
top-drc16-seed2,131,310.0,313.7,31,31
top-drc16-seed2,132,6.0,94.6,0,9
top-drc16-seed2,133,301.2,64.8,30,6
top-drc16-seed2,134,301.2,54.8,30,5
top-drc16-seed2,135,5.5,283.9,0,28
top-drc16-seed2,136,212.3,184.3,21,18
top-drc16-seed2,137,6.1,174.3,0,17
top-drc16-seed2,138,14.7,114.5,1,11
top-drc16-seed2,139,103.5,184.3,10,18
top-drc16-seed2,140,15.9,64.8,1,6
top-drc16-seed2,141,93.8,184.3,9,18
top-drc16-seed2,142,310.0,84.6,31,8
top-drc16-seed2,143,83.9,171.1,8,17
top-drc16-seed2,144,14.9,124.5,1,12
top-drc16-seed2,145,14.6,263.9,1,26
top-drc16-seed2,146,5.8,293.8,0,29
top-drc16-seed2,147,192.5,114.5,19,11
top-drc16-seed2,148,301.1,144.5,30,14
top-drc16-seed2,149,212.4,154.4,21,15
top-drc16-seed2,150,113.7,303.8,11,30
top-drc16-seed2,151,113.7,54.8,11,5
top-drc16-seed2,152,64.2,174.2,6,17
top-drc16-seed2,153,212.3,293.8,21,29
top-drc16-seed2,154,301.2,194.3,30,19
top-drc16-seed2,155,14.8,84.6,1,8
top-drc16-seed2,156,74.0,175.2,7,17
top-drc16-seed2,157,54.4,182.4,5,18
top-drc16-seed2,158,212.3,64.8,21,6
top-drc16-seed2,159,301.2,214.1,30,21
top-drc16-seed2,160,83.9,244.5,8,24
top-drc16-seed2,161,202.4,293.8,20,29
top-drc16-seed2,162,212.5,273.9,21,27
top-drc16-seed2,163,212.3,54.8,21,5
top-drc16-seed2,164,215.2,104.6,21,10
top-drc16-seed2,165,113.7,323.7,11,32
top-drc16-seed2,166,291.3,113.7,29,11
top-drc16-seed2,167,103.6,303.8,10,30
top-drc16-seed2,168,310.0,323.7,31,32
top-drc16-seed2,169,105.2,263.9,10,26
top-drc16-seed2,170,143.3,118.2,14,11
top-drc16-seed2,171,14.8,134.4,1,13
top-drc16-seed2,172,113.6,74.7,11,7
top-drc16-seed2,173,113.8,273.9,11,27
top-drc16-seed2,174,232.0,116.8,23,11
top-drc16-seed2,175,123.3,343.6,12,34
top-drc16-seed2,176,212.3,74.7,21,7
top-drc16-seed2,177,251.8,231.5,25,23
top-drc16-seed2,178,192.5,54.8,19,5
top-drc16-seed2,179,6.0,343.6,0,34
top-drc16-seed2,180,54.3,232.4,5,23
top-drc16-seed2,181,281.5,243.1,28,24
top-drc16-seed2,182,105.1,104.6,10,10
top-drc16-seed2,183,143.2,301.0,14,30
top-drc16-seed2,184,113.6,283.9,11,28
top-drc16-seed2,185,202.5,273.9,20,27
top-drc16-seed2,186,310.0,24.8,31,2
top-drc16-seed2,187,204.5,263.9,20,26
top-drc16-seed2,188,64.1,64.4,6,6
top-drc16-seed2,189,74.0,116.0,7,11
top-drc16-seed2,190,14.8,24.9,1,2
top-drc16-seed2,191,212.5,313.8,21,31
top-drc16-seed2,192,105.2,313.8,10,31
top-drc16-seed2,193,204.2,94.6,20,9
top-drc16-seed2,194,261.8,294.2,26,29
top-drc16-seed2,195,241.9,301.2,24,30
top-drc16-seed2,196,14.8,323.7,1,32
top-drc16-seed2,197,261.7,53.8,26,5
top-drc16-seed2,198,241.9,53.2,24,5
top-drc16-seed2,199,233.1,74.8,23,7
top-drc16-seed2,200,83.9,164.3,8,16
top-drc16-seed2,201,44.5,137.6,4,13
top-drc16-seed2,202,192.4,260.6,19,26
top-drc16-seed2,203,172.0,254.0,17,25
top-drc16-seed2,204,64.1,266.8,6,26
top-drc16-seed2,205,271.6,31.7,27,3
top-drc16-seed2,206,261.7,207.3,26,20
top-drc16-seed2,207,83.9,204.1,8,20
top-drc16-seed2,208,261.4,351.4,26,35
top-drc16-seed2,209,84.3,29.5,8,2
top-drc16-seed2,210,261.7,331.2,26,33
top-drc16-seed2,211,80.1,216.7,8,21
top-drc16-seed2,212,55.3,258.4,5,25
top-drc16-seed2,213,155.4,87.6,15,8
top-drc16-seed2,214,34.6,198.1,3,19
top-drc16-seed2,215,233.1,268.3,23,26
top-drc16-seed2,216,93.5,323.8,9,32
top-drc16-seed2,217,155.3,27.6,15,2
top-drc16-seed2,218,93.5,317.1,9,31
top-drc16-seed2,219,192.5,40.2,19,4
top-drc16-seed2,220,133.3,321.1,13,32
top-drc16-seed2,221,54.3,337.5,5,33
top-drc16-seed2,222,44.4,83.4,4,8
top-drc16-seed2,223,163.0,317.2,16,31
top-drc16-seed2,224,34.6,28.3,3,2
top-drc16-seed2,225,233.1,97.1,23,9
top-drc16-seed2,226,291.3,101.2,29,10
top-drc16-seed2,227,285.8,136.5,28,13
top-drc16-seed2,228,71.9,254.0,7,25
top-drc16-seed2,229,192.5,43.0,19,4
top-drc16-seed2,230,85.1,139.1,8,13
top-drc16-seed3,0,153.1,184.0,15,18
top-drc16-seed3,1,153.2,174.3,15,17
top-drc16-seed3,2,172.8,183.6,17,18
top-drc16-seed3,3,160.9,172.9,16,17
top-drc16-seed3,4,160.8,183.5,16,18
top-drc16-seed3,5,153.1,194.3,15,19
top-drc16-seed3,6,172.9,193.5,17,19
top-drc16-seed3,7,172.8,172.0,17,17
top-drc16-seed3,8,144.4,195.5,14,19
top-drc16-seed3,9,161.0,196.8,16,19
top-drc16-seed3,10,143.7,175.9,14,17
top-drc16-seed3,11,182.7,185.3,18,18
top-drc16-seed3,12,143.7,184.2,14,18
top-drc16-seed3,13,153.0,164.9,15,16
top-drc16-seed3,14,160.9,165.6,16,16
top-drc16-seed3,15,172.8,203.4,17,20
top-drc16-seed3,16,133.4,181.1,13,18
top-drc16-seed3,17,160.9,206.0,16,20
top-drc16-seed3,18,182.8,189.6,18,18
top-drc16-seed3,19,144.4,163.0,14,16
top-drc16-seed3,20,173.1,164.3,17,16
top-drc16-seed3,21,173.0,153.7,17,15
top-drc16-seed3,22,153.0,214.1,15,21
top-drc16-seed3,23,144.4,204.2,14,20
top-drc16-seed3,24,194.1,205.1,19,20
top-drc16-seed3,25,182.8,176.0,18,17
top-drc16-seed3,26,153.0,208.2,15,20
top-drc16-seed3,27,133.3,202.6,13,20
top-drc16-seed3,28,133.4,189.2,13,18
top-drc16-seed3,29,172.8,215.4,17,21
top-drc16-seed3,30,182.8,213.9,18,21
top-drc16-seed3,31,160.8,154.4,16,15
top-drc16-seed3,32,193.3,182.8,19,18
top-drc16-seed3,33,133.3,140.6,13,14
top-drc16-seed3,34,182.7,203.5,18,20
top-drc16-seed3,35,193.4,175.7,19,17
top-drc16-seed3,36,153.0,156.9,15,15
top-drc16-seed3,37,182.7,155.3,18,15
top-drc16-seed3,38,133.6,174.3,13,17
top-drc16-seed3,39,161.0,143.7,16,14
top-drc16-seed3,40,153.1,144.1,15,14
top-drc16-seed3,41,194.1,195.6,19,19
top-drc16-seed3,42,194.1,153.1,19,15
top-drc16-seed3,43,144.5,228.3,14,22
top-drc16-seed3,44,182.9,165.4,18,16
top-drc16-seed3,45,182.7,144.5,18,14
top-drc16-seed3,46,133.4,166.3,13,16
top-drc16-seed3,47,144.4,215.2,14,21
top-drc16-seed3,48,123.4,181.5,12,18
top-drc16-seed3,49,153.0,134.0,15,13
top-drc16-seed3,50,144.5,144.1,14,14
top-drc16-seed3,51,123.6,194.3,12,19
top-drc16-seed3,52,123.4,174.3,12,17
top-drc16-seed3,53,123.4,134.3,12,13
top-drc16-seed3,54,194.1,165.0,19,16
top-drc16-seed3,55,153.1,219.7,15,21
top-drc16-seed3,56,144.2,154.2,14,15
top-drc16-seed3,57,194.0,131.6,19,13
top-drc16-seed3,58,123.5,166.3,12,16
top-drc16-seed3,59,144.4,129.6,14,12
top-drc16-seed3,60,160.9,131.2,16,13
top-drc16-seed3,61,194.0,144.8,19,14
top-drc16-seed3,62,123.5,144.9,12,14
top-drc16-seed3,63,123.7,202.7,12,20
top-drc16-seed3,64,123.2,152.0,12,15
top-drc16-seed3,65,133.3,228.7,13,22
top-drc16-seed3,66,133.5,214.8,13,21
top-drc16-seed3,67,194.0,226.7,19,22
top-drc16-seed3,68,123.4,213.3,12,21
top-drc16-seed3,69,172.7,143.7,17,14
top-drc16-seed3,70,133.4,154.4,13,15
top-drc16-seed3,71,172.9,133.2,17,13
top-drc16-seed3,72,161.0,214.1,16,21
top-drc16-seed3,73,172.9,224.6,17,22
top-drc16-seed3,74,160.9,226.3,16,22
top-drc16-seed3,75,133.3,134.5,13,13
top-drc16-seed3,76,182.8,227.6,18,22
top-drc16-seed3,77,123.4,224.1,12,22
top-drc16-seed3,78,202.5,164.3,20,16
top-drc16-seed3,79,202.4,174.3,20,17
top-drc16-seed3,80,202.4,194.3,20,19
top-drc16-seed3,81,202.4,204.1,20,20
top-drc16-seed3,82,202.5,184.3,20,18
top-drc16-seed3,83,202.4,154.4,20,15
top-drc16-seed3,84,202.7,144.4,20,14
top-drc16-seed3,85,111.3,154.4,11,15
top-drc16-seed3,86,111.4,134.5,11,13
top-drc16-seed3,87,111.4,204.1,11,20
top-drc16-seed3,88,111.3,194.3,11,19
top-drc16-seed3,89,202.4,214.1,20,21
top-drc16-seed3,90,202.3,134.5,20,13
top-drc16-seed3,91,111.3,174.3,11,17
top-drc16-seed3,92,202.4,224.1,20,22
top-drc16-seed3,93,111.3,144.4,11,14
top-drc16-seed3,94,111.4,224.1,11,22
top-drc16-seed3,95,111.3,214.1,11,21
top-drc16-seed3,96,310.2,184.3,31,18
top-drc16-seed3,97,123.5,125.2,12,12
top-drc16-seed3,98,133.3,128.1,13,12
top-drc16-seed3,99,153.1,126.1,15,12
top-drc16-seed3,100,182.6,125.2,18,12
top-drc16-seed3,101,162.9,125.3,16,12
top-drc16-seed3,102,123.5,233.1,12,23
top-drc16-seed3,103,193.3,125.1,19,12
top-drc16-seed3,104,301.3,174.3,30,17
top-drc16-seed3,105,143.6,126.9,14,12
top-drc16-seed3,106,310.0,134.5,31,13
top-drc16-seed3,107,172.8,125.6,17,12
top-drc16-seed3,108,162.8,230.4,16,23
top-drc16-seed3,109,193.3,232.0,19,23
top-drc16-seed3,110,310.0,144.4,31,14
top-drc16-seed3,111,172.7,231.7,17,23
top-drc16-seed3,112,212.3,174.3,21,17
top-drc16-seed3,113,310.1,293.8,31,29
top-drc16-seed3,114,310.0,194.3,31,19
top-drc16-seed3,115,153.1,352.4,15,35
top-drc16-seed3,116,113.6,123.2,11,12
top-drc16-seed3,117,310.0,104.6,31,10
top-drc16-seed3,118,301.2,234.1,30,23
top-drc16-seed3,119,301.2,114.5,30,11
top-drc16-seed3,120,6.0,273.9,0,27
top-drc16-seed3,121,202.4,124.5,20,12
top-drc16-seed3,122,6.0,263.9,0,26
top-drc16-seed3,123,310.0,224.1,31,22
top-drc16-seed3,124,310.2,124.5,31,12
top-drc16-seed3,125,6.0,303.8,0,30
top-drc16-seed3,126,14.7,244.1,1,24
top-drc16-seed3,127,310.0,214.1,31,21
top-drc16-seed3,128,6.0,313.7,0,31
top-drc16-seed3,129,6.0,34.8,0,3
top-drc16-seed3,130,9.1,74.7,0,7
top-drc16-seed3,131,6.0,44.8,0,4
top-drc16-seed3,132,103.6,174.3,10,17
top-drc16-seed3,133,16.4,234.1,1,23
top-drc16-seed3,134,6.0,194.3,0,19
top-drc16-seed3,135,14.8,303.8,1,30
top-drc16-seed3,136,6.1,64.8,0,6
top-drc16-seed3,137,6.0,154.4,0,15
top-drc16-seed3,138,310.0,313.7,31,31
top-drc16-seed3,139,6.0,94.6,0,9
top-drc16-seed3,140,301.2,64.8,30,6
top-drc16-seed3,141,5.5,283.9,0,28
top-drc16-seed3,142,301.2,104.6,30,10
top-drc16-seed3,143,93.8,184.3,9,18
top-drc16-seed3,144,301.2,154.4,30,15
top-drc16-seed3,145,202.4,343.6,20,34
top-drc16-seed3,146,113.6,293.8,11,29
top-drc16-seed3,147,94.0,235.7,9,23
top-drc16-seed3,148,212.3,234.1,21,23
top-drc16-seed3,149,301.3,224.2,30,22
top-drc16-seed3,150,212.4,154.4,21,15
top-drc16-seed3,151,113.7,303.8,11,30
top-drc16-seed3,152,113.7,54.8,11,5
top-drc16-seed3,153,64.2,174.2,6,17
top-drc16-seed3,154,301.3,283.9,30,28
top-drc16-seed3,155,301.2,194.3,30,19
top-drc16-seed3,156,182.7,116.7,18,11
top-drc16-seed3,157,212.5,214.1,21,21
top-drc16-seed3,158,310.0,253.9,31,25
top-drc16-seed3,159,6.0,323.7,0,32
top-drc16-seed3,160,113.6,244.1,11,24
top-drc16-seed3,161,212.4,224.1,21,22
top-drc16-seed3,162,301.2,303.8,30,30
top-drc16-seed3,163,310.6,343.6,31,34
top-drc16-seed3,164,202.4,293.8,20,29
top-drc16-seed3,165,74.0,183.0,7,18
top-drc16-seed3,166,64.2,183.6,6,18
top-drc16-seed3,167,103.7,164.3,10,16
top-drc16-seed3,168,291.3,113.7,29,11
top-drc16-seed3,169,212.4,144.5,21,14
top-drc16-seed3,170,103.5,214.1,10,21
top-drc16-seed3,171,310.0,333.7,31,33
top-drc16-seed3,172,133.3,241.3,13,24
top-drc16-seed3,173,108.1,134.5,10,13
top-drc16-seed3,174,310.0,15.0,31,1
top-drc16-seed3,175,113.6,44.8,11,4
top-drc16-seed3,176,113.6,104.6,11,10
top-drc16-seed3,177,182.7,301.3,18,30
top-drc16-seed3,178,105.2,253.9,10,25
top-drc16-seed3,179,14.7,104.6,1,10
top-drc16-seed3,180,182.4,294.6,18,29
top-drc16-seed3,181,281.5,243.1,28,24
top-drc16-seed3,182,64.2,294.2,6,29
top-drc16-seed3,183,64.2,242.0,6,24
top-drc16-seed3,184,14.7,144.5,1,14
top-drc16-seed3,185,113.6,283.9,11,28
top-drc16-seed3,186,133.3,301.7,13,30
top-drc16-seed3,187,202.5,273.9,20,27
top-drc16-seed3,188,202.3,253.9,20,25
top-drc16-seed3,189,222.2,64.0,22,6
top-drc16-seed3,190,83.9,56.1,8,5
top-drc16-seed3,191,74.0,116.0,7,11
top-drc16-seed3,192,83.8,294.2,8,29
top-drc16-seed3,193,291.3,308.7,29,30
top-drc16-seed3,194,281.3,294.6,28,29
top-drc16-seed3,195,172.9,302.3,17,30
top-drc16-seed3,196,83.9,64.4,8,6
top-drc16-seed3,197,44.5,245.1,4,24
top-drc16-seed3,198,74.0,302.9,7,30
top-drc16-seed3,199,64.2,52.5,6,5
top-drc16-seed3,200,261.7,303.8,26,30
top-drc16-seed3,201,123.3,70.8,12,7
top-drc16-seed3,202,22.3,272.2,2,27
top-drc16-seed3,203,153.0,76.2,15,7
top-drc16-seed3,204,93.6,157.7,9,15
top-drc16-seed3,205,83.9,164.3,8,16
top-drc16-seed3,206,133.3,330.3,13,33
top-drc16-seed3,207,44.4,33.9,4,3
top-drc16-seed3,208,155.3,33.7,15,3
top-drc16-seed3,209,71.9,154.4,7,15
top-drc16-seed3,210,281.5,5.9,28,0
top-drc16-seed3,211,24.7,16.6,2,1
top-drc16-seed3,212,22.3,331.4,2,33
top-drc16-seed3,213,222.2,217.6,22,21
top-drc16-seed3,214,64.1,316.8,6,31
top-drc16-seed3,215,233.1,313.8,23,31
top-drc16-seed3,216,93.5,94.6,9,9
top-drc16-seed3,217,74.1,166.9,7,16
top-drc16-seed3,218,261.7,88.4,26,8
top-drc16-seed3,219,55.3,196.4,5,19
top-drc16-seed3,220,233.1,97.1,23,9
top-drc16-seed3,221,271.6,254.0,27,25
top-drc16-seed3,222,241.9,279.1,24,27
top-drc16-seed3,223,172.0,37.5,17,3
top-drc16-seed3,224,261.8,265.9,26,26
top-drc16-seed3,225,163.0,27.4,16,2
top-drc16-seed3,226,241.9,198.1,24,19
top-drc16-seed3,227,34.6,216.7,3,21
top-drc16-seed3,228,163.0,41.4,16,4
top-drc16-seed3,229,192.5,43.0,19,4
top-drc16-seed3,230,271.5,352.8,27,35
top-drc16-seed5,0,153.1,184.0,15,18
top-drc16-seed5,1,153.2,174.3,15,17
top-drc16-seed5,2,172.8,183.6,17,18
top-drc16-seed5,3,160.9,172.9,16,17
top-drc16-seed5,4,160.8,183.5,16,18
top-drc16-seed5,5,153.1,194.3,15,19
top-drc16-seed5,6,172.8,172.0,17,17
top-drc16-seed5,7,172.9,193.5,17,19
top-drc16-seed5,8,144.4,195.5,14,19
top-drc16-seed5,9,161.0,196.8,16,19
top-drc16-seed5,10,143.7,175.9,14,17
top-drc16-seed5,11,182.7,185.3,18,18
top-drc16-seed5,12,143.7,184.2,14,18
top-drc16-seed5,13,153.0,164.9,15,16
top-drc16-seed5,14,160.9,165.6,16,16
top-drc16-seed5,15,172.8,203.4,17,20
top-drc16-seed5,16,133.4,181.1,13,18
top-drc16-seed5,17,160.9,206.0,16,20
top-drc16-seed5,18,182.8,189.6,18,18
top-drc16-seed5,19,144.4,163.0,14,16
top-drc16-seed5,20,173.1,164.3,17,16
top-drc16-seed5,21,173.0,153.7,17,15
top-drc16-seed5,22,153.0,214.1,15,21
top-drc16-seed5,23,144.4,204.2,14,20
top-drc16-seed5,24,194.1,205.1,19,20
top-drc16-seed5,25,182.8,176.0,18,17
top-drc16-seed5,26,153.0,208.2,15,20
top-drc16-seed5,27,133.3,202.6,13,20
top-drc16-seed5,28,133.4,189.2,13,18
top-drc16-seed5,29,172.8,215.4,17,21
top-drc16-seed5,30,182.8,213.9,18,21
top-drc16-seed5,31,160.8,154.4,16,15
top-drc16-seed5,32,193.3,182.8,19,18
top-drc16-seed5,33,133.3,140.6,13,14
top-drc16-seed5,34,182.7,203.5,18,20
top-drc16-seed5,35,193.4,175.7,19,17
top-drc16-seed5,36,153.0,156.9,15,15
top-drc16-seed5,37,182.7,155.3,18,15
top-drc16-seed5,38,133.6,174.3,13,17
top-drc16-seed5,39,161.0,143.7,16,14
top-drc16-seed5,40,153.1,144.1,15,14
top-drc16-seed5,41,194.1,195.6,19,19
top-drc16-seed5,42,194.1,153.1,19,15
top-drc16-seed5,43,144.5,228.3,14,22
top-drc16-seed5,44,182.9,165.4,18,16
top-drc16-seed5,45,182.7,144.5,18,14
top-drc16-seed5,46,133.4,166.3,13,16
top-drc16-seed5,47,144.4,215.2,14,21
top-drc16-seed5,48,123.4,181.5,12,18
top-drc16-seed5,49,153.0,134.0,15,13
top-drc16-seed5,50,144.5,144.1,14,14
top-drc16-seed5,51,123.6,194.3,12,19
top-drc16-seed5,52,123.4,174.3,12,17
top-drc16-seed5,53,123.4,134.3,12,13
top-drc16-seed5,54,194.1,165.0,19,16
top-drc16-seed5,55,153.1,219.7,15,21
top-drc16-seed5,56,144.2,154.2,14,15
top-drc16-seed5,57,194.0,131.6,19,13
top-drc16-seed5,58,123.5,166.3,12,16
top-drc16-seed5,59,194.0,214.7,19,21
top-drc16-seed5,60,144.4,129.6,14,12
top-drc16-seed5,61,160.9,131.2,16,13
top-drc16-seed5,62,194.0,144.8,19,14
top-drc16-seed5,63,123.5,144.9,12,14
top-drc16-seed5,64,123.7,202.7,12,20
top-drc16-seed5,65,123.2,152.0,12,15
top-drc16-seed5,66,133.3,228.7,13,22
top-drc16-seed5,67,194.0,226.7,19,22
top-drc16-seed5,68,123.4,213.3,12,21
top-drc16-seed5,69,172.7,143.7,17,14
top-drc16-seed5,70,133.4,154.4,13,15
top-drc16-seed5,71,172.9,133.2,17,13
top-drc16-seed5,72,182.8,130.7,18,13
top-drc16-seed5,73,161.0,214.1,16,21
top-drc16-seed5,74,172.9,224.6,17,22
top-drc16-seed5,75,160.9,226.3,16,22
top-drc16-seed5,76,133.3,134.5,13,13
top-drc16-seed5,77,182.8,227.6,18,22
top-drc16-seed5,78,123.4,224.1,12,22
top-drc16-seed5,79,202.5,164.3,20,16
top-drc16-seed5,80,202.4,174.3,20,17
top-drc16-seed5,81,202.4,194.3,20,19
top-drc16-seed5,82,202.4,204.1,20,20
top-drc16-seed5,83,202.5,184.3,20,18
top-drc16-seed5,84,202.4,154.4,20,15
top-drc16-seed5,85,111.3,164.3,11,16
top-drc16-seed5,86,111.3,154.4,11,15
top-drc16-seed5,87,111.4,134.5,11,13
top-drc16-seed5,88,111.4,204.1,11,20
top-drc16-seed5,89,202.4,214.1,20,21
top-drc16-seed5,90,202.3,134.5,20,13
top-drc16-seed5,91,111.3,174.3,11,17
top-drc16-seed5,92,202.4,224.1,20,22
top-drc16-seed5,93,111.3,144.4,11,14
top-drc16-seed5,94,111.4,224.1,11,22
top-drc16-seed5,95,111.3,214.1,11,21
top-drc16-seed5,96,111.1,184.3,11,18
top-drc16-seed5,97,310.5,174.3,31,17
top-drc16-seed5,98,310.2,184.3,31,18
top-drc16-seed5,99,308.8,164.3,30,16
top-drc16-seed5,100,310.0,204.1,31,20
top-drc16-seed5,101,132.8,352.2,13,35
top-drc16-seed5,102,310.0,154.4,31,15
top-drc16-seed5,103,143.7,352.3,14,35
top-drc16-seed5,104,133.3,229.7,13,22
top-drc16-seed5,105,182.6,125.2,18,12
top-drc16-seed5,106,123.5,233.1,12,23
top-drc16-seed5,107,310.0,134.5,31,13
top-drc16-seed5,108,172.8,125.6,17,12
top-drc16-seed5,109,153.0,229.4,15,22
top-drc16-seed5,110,301.3,124.5,30,12
top-drc16-seed5,111,162.8,230.4,16,23
top-drc16-seed5,112,193.3,232.0,19,23
top-drc16-seed5,113,310.3,244.1,31,24
top-drc16-seed5,114,172.7,231.7,17,23
top-drc16-seed5,115,310.0,273.9,31,27
top-drc16-seed5,116,182.8,232.2,18,23
top-drc16-seed5,117,310.0,104.6,31,10
top-drc16-seed5,118,301.2,234.1,30,23
top-drc16-seed5,119,301.2,114.5,30,11
top-drc16-seed5,120,14.9,293.8,1,29
top-drc16-seed5,121,202.4,234.1,20,23
top-drc16-seed5,122,6.0,303.8,0,30
top-drc16-seed5,123,310.0,94.6,31,9
top-drc16-seed5,124,202.5,353.0,20,35
top-drc16-seed5,125,310.3,234.1,31,23
top-drc16-seed5,126,14.8,234.1,1,23
top-drc16-seed5,127,103.6,174.3,10,17
top-drc16-seed5,128,6.0,194.3,0,19
top-drc16-seed5,129,6.2,124.5,0,12
top-drc16-seed5,130,6.1,64.8,0,6
top-drc16-seed5,131,301.2,164.3,30,16
top-drc16-seed5,132,6.0,104.6,0,10
top-drc16-seed5,133,301.2,64.8,30,6
top-drc16-seed5,134,14.7,174.3,1,17
top-drc16-seed5,135,6.0,134.5,0,13
top-drc16-seed5,136,301.2,54.8,30,5
top-drc16-seed5,137,6.0,224.1,0,22
top-drc16-seed5,138,5.5,283.9,0,28
top-drc16-seed5,139,6.1,174.3,0,17
top-drc16-seed5,140,133.3,338.7,13,33
top-drc16-seed5,141,6.0,144.4,0,14
top-drc16-seed5,142,93.8,174.3,9,17
top-drc16-seed5,143,14.7,114.5,1,11
top-drc16-seed5,144,222.3,173.0,22,17
top-drc16-seed5,145,301.2,104.6,30,10
top-drc16-seed5,146,6.0,214.1,0,21
top-drc16-seed5,147,14.7,184.3,1,18
top-drc16-seed5,148,83.9,171.1,8,17
top-drc16-seed5,149,14.9,124.5,1,12
top-drc16-seed5,150,14.6,263.9,1,26
top-drc16-seed5,151,232.0,183.6,23,18
top-drc16-seed5,152,64.2,174.2,6,17
top-drc16-seed5,153,202.4,114.5,20,11
top-drc16-seed5,154,232.0,173.6,23,17
top-drc16-seed5,155,93.9,114.5,9,11
top-drc16-seed5,156,212.4,204.1,21,20
top-drc16-seed5,157,103.6,244.1,10,24
top-drc16-seed5,158,182.7,116.7,18,11
top-drc16-seed5,159,14.8,84.6,1,8
top-drc16-seed5,160,74.0,175.2,7,17
top-drc16-seed5,161,153.1,118.1,15,11
top-drc16-seed5,162,301.2,214.1,30,21
top-drc16-seed5,163,113.6,34.8,11,3
top-drc16-seed5,164,103.6,114.5,10,11
top-drc16-seed5,165,241.9,182.8,24,18
top-drc16-seed5,166,202.4,293.8,20,29
top-drc16-seed5,167,103.7,164.3,10,16
top-drc16-seed5,168,212.3,54.8,21,5
top-drc16-seed5,169,133.3,116.6,13,11
top-drc16-seed5,170,212.4,144.5,21,14
top-drc16-seed5,171,103.6,303.8,10,30
top-drc16-seed5,172,310.0,323.7,31,32
top-drc16-seed5,173,301.2,44.8,30,4
top-drc16-seed5,174,44.6,176.4,4,17
top-drc16-seed5,175,182.7,241.8,18,24
top-drc16-seed5,176,83.9,234.8,8,23
top-drc16-seed5,177,241.9,233.0,24,23
top-drc16-seed5,178,281.4,174.2,28,17
top-drc16-seed5,179,202.4,54.8,20,5
top-drc16-seed5,180,113.6,44.8,11,4
top-drc16-seed5,181,113.8,84.6,11,8
top-drc16-seed5,182,202.4,283.9,20,28
top-drc16-seed5,183,241.9,116.0,24,11
top-drc16-seed5,184,34.6,176.3,3,17
top-drc16-seed5,185,271.6,124.3,27,12
top-drc16-seed5,186,105.2,253.9,10,25
top-drc16-seed5,187,143.2,301.0,14,30
top-drc16-seed5,188,241.9,64.4,24,6
top-drc16-seed5,189,271.4,173.4,27,17
top-drc16-seed5,190,241.9,294.2,24,29
top-drc16-seed5,191,163.0,64.4,16,6
top-drc16-seed5,192,14.7,214.1,1,21
top-drc16-seed5,193,153.1,55.4,15,5
top-drc16-seed5,194,241.9,243.5,24,24
top-drc16-seed5,195,162.9,304.7,16,30
top-drc16-seed5,196,123.4,301.0,12,30
top-drc16-seed5,197,261.8,294.2,26,29
top-drc16-seed5,198,162.9,56.6,16,5
top-drc16-seed5,199,34.3,53.3,3,5
top-drc16-seed5,200,123.2,5.4,12,0
top-drc16-seed5,201,123.3,70.8,12,7
top-drc16-seed5,202,123.3,287.8,12,28
top-drc16-seed5,203,153.0,76.2,15,7
top-drc16-seed5,204,93.6,157.7,9,15
top-drc16-seed5,205,83.9,194.2,8,19
top-drc16-seed5,206,133.3,278.8,13,27
top-drc16-seed5,207,44.6,279.3,4,27
top-drc16-seed5,208,155.3,91.5,15,9
top-drc16-seed5,209,222.4,324.6,22,32
top-drc16-seed5,210,241.8,351.4,24,35
top-drc16-seed5,211,271.5,5.9,27,0
top-drc16-seed5,212,281.3,343.6,28,34
top-drc16-seed5,213,172.0,327.0,17,32
top-drc16-seed5,214,222.3,27.6,22,2
top-drc16-seed5,215,74.2,133.1,7,13
top-drc16-seed5,216,155.4,271.0,15,27
top-drc16-seed5,217,34.6,96.7,3,9
top-drc16-seed5,218,93.5,317.1,9,31
top-drc16-seed5,219,44.5,315.2,4,31
top-drc16-seed5,220,85.1,219.5,8,21
top-drc16-seed5,221,122.3,331.1,12,33
top-drc16-seed5,222,83.9,154.4,8,15
top-drc16-seed5,223,282.7,215.2,28,21
top-drc16-seed5,224,44.4,324.8,4,32
top-drc16-seed5,225,192.5,43.0,19,4
top-drc16-seed5,226,261.7,331.2,26,33
top-drc16-seed5,227,222.4,104.4,22,10
top-drc16-seed5,228,44.6,338.5,4,33
top-drc16-seed5,229,232.1,352.8,23,35
top-drc16-seed5,230,261.7,270.2,26,27
