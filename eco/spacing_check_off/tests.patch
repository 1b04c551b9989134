diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,6 +29,9 @@
        pin enable and disable
    * - spacing
      - Requests off their spacing, pattern starts, STATUS reads around them
+   * - spacing_check_off
+     - Requests off their spacing with CONTROL bit 5 set and clear, writes of the
+       bit in the slots around them, STATUS clears in the cycle they are judged
 
 Files
 -----
@@ -91,3 +94,9 @@
 * spacing/expected.hex
 * spacing/responses.hex
 * spacing/counters.hex
+* spacing_check_off/length.hex
+* spacing_check_off/setup.hex
+* spacing_check_off/requests.hex
+* spacing_check_off/expected.hex
+* spacing_check_off/responses.hex
+* spacing_check_off/counters.hex
diff -ruN a/tests/cases/spacing_check_off/counters.hex b/tests/cases/spacing_check_off/counters.hex
--- a/tests/cases/spacing_check_off/counters.hex
+++ b/tests/cases/spacing_check_off/counters.hex
@@ -0,0 +1,12 @@
+00000000
+00000000
+00000000
+00000001
+00000000
+00000000
+00000001
+00000000
+00000000
+00000001
+00000000
+00000000
diff -ruN a/tests/cases/spacing_check_off/expected.hex b/tests/cases/spacing_check_off/expected.hex
--- a/tests/cases/spacing_check_off/expected.hex
+++ b/tests/cases/spacing_check_off/expected.hex
@@ -0,0 +1,341 @@
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+c169953000000000000000000000
+410024241003a9410036f40002ec
+0000000000000041000fd0000000
+000000000000000000000c9d1455
+0000000000000000000000000000
+0000000000000000000000000000
+40001a8000000040001e10000000
+0000000400002b410008f4100160
+0000000000000000000000000000
+410022d41003f800000000000000
+00000000000000c9af269410020a
+00000000000000000000041003d3
+000000041000b140002a10000000
+c93f04c000000041003d0c1928d7
+0000000000000000000000000000
+0000000400035c40002fb40002c6
+c0cd14541001dd41003154000025
+40003a00000000410028c0000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000041001950000000
+0000000000000000000004100120
+4100280c1fc06900000000000000
+000000000000000000000c9bee35
+4100099c86658c40002394100316
+0000000000000000000000000000
+0000000000000041003cf0000000
+000000000000000000000400037a
+0000000c08ea2840003afc0b9ed1
+c021401000000000000000000000
+4100393c9c22f000000000000000
+00000000000000400015e0000000
+41001a40000000000000041000dd
+0000000410034d410037f0000000
+40002c4c89d66c41001fd4100399
+0000000000000041002134100071
+c86cda741002d840001c24100043
+c98291e0000000410010c0000000
+00000000000000410001ac182d89
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+c0699a5c8e1f1d00000000000000
+0000000000000000000000000000
+41001c541003e240001db4100110
+0000000000000000000000000000
+000000000000000000000410024d
+40001a641003f640002180000000
+40001a6000000040001880000000
+000000040000b7410016241000ac
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+c16a0e1000000040001ab0000000
+0000000000000000000000000000
+40001a6c1fffea40001820000000
+0000000000000041001fc0000000
+00000000000000000000040000ac
+40001a6c9fdadb00000000000000
+40001a5000000040002330000000
+0000000400004541000e34000378
+000000000000000000000410002a
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000040001f50000000
+c87d9a7c8c9d3700000004100300
+000000000000000000000c18bcc9
+0000000000000000000000000000
+0000000000000000000000000000
+c8879a6400027300000000000000
+0000000400008c41001210000000
+4100215c0b0a5d00000000000000
+00000000000000c93cc660000000
+0000000000000000000000000000
+410016b0000000c0721800000000
+000000040000600000000410020e
+0000000000000000000004000335
+0000000000000000000000000000
+c94f0e741003a040001fd0000000
+0000000400002600000004100363
+c88cda5400039c0000000400030c
+0000000000000041001e90000000
+0000000000000000000000000000
+00000000000000000000040000a4
+0000000000000041001040000000
+410009940001160000000400017e
+c8891da40003af40000250000000
+400021e000000000000000000000
+0000000000000000000000000000
+000000040002b100000000000000
+400034d000000041000490000000
+0000000000000000000000000000
+0000000000000040003f50000000
+0000000000000040001234000379
+0000000000000000000004000024
+0000000000000000000000000000
+40000a7400036b40001350000000
+0000000000000000000000000000
+41003d700000000000000c0d38e2
+410003a4100304c04dc7e0000000
+000000000000000000000c896596
+0000000000000000000000000000
+0000000c1c685400000004000369
+c059cb4000000041000350000000
+0000000000000000000000000000
+0000000000000000000000000000
+000000041002ea40003c90000000
+40001f10000000000000040001f4
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+40001ff4000147000000040002ac
+0000000000000000000000000000
+0000000000000000000000000000
+410025640002b300000000000000
+400030c400001641000594000023
+40001fb40002e1c8f6ed10000000
+0000000000000000000004100223
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000040003930000000
+0000000410012300000004000398
+0000000000000000000000000000
+4100250000000000000000000000
+0000000400029a00000000000000
+000000000000000000000c8694da
+0000000000000000000000000000
+0000000000000000000000000000
+c98be12c1e867c00000000000000
+40000a5c0cfa8cc89345d4100177
+00000000000000410004c0000000
+000000000000000000000400011d
+400022b400028440003e70000000
+40000230000000000000041002c1
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+00000000000000c9d55960000000
+410002a41002080000000c160d47
+0000000000000000000000000000
+c0c9f26000000000000000000000
+000000041000bb41003190000000
+000000000000000000000410018f
+0000000000000000000000000000
+40003da41002df00000000000000
+00000000000000400015540001e5
+0000000000000000000000000000
+0000000000000000000000000000
+0000000410037941000b70000000
+400037840002e60000000400011e
+00000000000000000000041000fa
+0000000410036140003c20000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000410022e41002310000000
+410003a4000188000000040001df
+4000154000000000000000000000
+0000000000000000000000000000
+c9ea299400036d40003960000000
+40000a8c99be2ec02e89b0000000
+0000000000000000000000000000
+000000000000000000000400023c
+0000000410000ac0e22b84000360
+4100315000000000000000000000
+41003cd410039300000000000000
+000000040001c541002a441001e3
+0000000000000000000000000000
+41003c0000000040003b00000000
+0000000c01d83d41000ad0000000
+41000170000000000000041000d3
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000040003f90000000
+40002d3410005b410017a40000c9
+4100075c099914410010a410032e
+00000000000000c99ee4e0000000
+00000000000000000000041001ef
+c16957841003ff00000000000000
+0000000400011e00000000000000
+0000000000000000000004100078
+0000000000000040002c84100092
+000000040000bc4100140400005d
+00000004100396000000041000f0
+000000000000000000000400039c
+400017a410002a40000030000000
+0000000000000000000000000000
+0000000c9bc0a900000000000000
+000000000000000000000c0a7d60
+c0c98e50000000400030b0000000
+0000000000000000000000000000
+0000000000000000000004000055
+0000000c9f33aa00000000000000
+c1eca1c0000000400006e0000000
+410009941002e2c025c7a0000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+c9f39d741000a600000004000350
+0000000000000041000150000000
+41002b2000000040003400000000
+000000041000c000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000410028600000000000000
+000000040001a0c9ac2980000000
+0000000000000000000000000000
+0000000000000000000000000000
+c1fd4f340000420000000c9f2bc0
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+4000101c189c79c8c4d220000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000410031300000000000000
+c0da8a2400016700000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+000000041000dd40002d50000000
+0000000400010a400025ac147ce2
+4000074000000000000000000000
+0000000c1980e841002e90000000
+0000000000000000000000000000
+0000000c1bd88a40002d40000000
+0000000000000000000004100080
+c8d12a6000000000000000000000
+0000000000000041003830000000
+00000000000000000000041003d3
+0000000000000000000004000200
+0000000000000000000000000000
+00000000000000400028b0000000
+000000041000250000000400032d
+0000000000000000000000000000
+41003f8410028c00000004000067
+41002e8000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+41003fb000000041000c34100301
+410005b400016900000004000269
+410025541003d100000000000000
+0000000410001b00000000000000
+000000000000000000000c981d4a
+0000000000000000000000000000
+c1acd5040002940000000c0e0b36
+0000000000000000000000000000
+00000000000000c9f03730000000
+c9bfa97000000000000004100379
+41001f441003a600000000000000
+00000000000000410013b0000000
+0000000000000000000000000000
+000000000000000000000c866030
+0000000000000000000000000000
+0000000410021500000000000000
+4100150c1f27b441003f04000267
+41003710000000410026a0000000
+400032a400010141000cfc15906b
+41000b1400036240002290000000
+000000040000e80000000c8e035e
+0000000000000000000000000000
+0000000000000000000000000000
+0000000410038e41000ad0000000
+410006b00000000000000c0a19a9
+4000325000000040003500000000
+0000000410015c41001060000000
+0000000000000000000004000383
+00000000000000000000040001e9
+0000000000000000000000000000
+0000000000000000000000000000
+410029b40003d740002c50000000
+4000086000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
+0000000000000000000000000000
diff -ruN a/tests/cases/spacing_check_off/length.hex b/tests/cases/spacing_check_off/length.hex
--- a/tests/cases/spacing_check_off/length.hex
+++ b/tests/cases/spacing_check_off/length.hex
@@ -0,0 +1,6 @@
+0000013f
+00000155
+00000018
+00000020
+00000030
+0000000c
diff -ruN a/tests/cases/spacing_check_off/requests.hex b/tests/cases/spacing_check_off/requests.hex
--- a/tests/cases/spacing_check_off/requests.hex
+++ b/tests/cases/spacing_check_off/requests.hex
@@ -0,0 +1,319 @@
+c00000000000000000000000000002000000000000
+c0000000000000000000000000000100000000002f
+c00000000000000000000000000002000000000000
+c0000000000000000000000000000100000000000f
+c00000000000000000000000000002000000000000
+c000000000000000000000000000010000ffffffef
+c00000000000000000000000000002000000000000
+a18087190d4600000000000000000000805d091ec4
+810000091f349168c0000090f629021c0000091a28
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+810000081dbf00000813f580e7d90bb79009400000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+810000091d9391d600000091e4391b829037591c91
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+80904a891a7190104000008029791fe58140e909cc
+000000000000000000000000000000000000000000
+8080e8081b0880de7000008142c000008042d819a7
+8000000814100000090ceb90f5491eb90000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80000000000000000000000000090204908b600000
+8090b210000090a6d80f2d000000000091e9e91aba
+8091dff00000810f091e9b0000081bd6000009179c
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8000000000000000000000909af000008170700000
+8280d4b80f718038b8054d81f910000080702812c4
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+829030891edc91bb991e7700000816f90000091533
+c00000000000000000000000000002000100000000
+800000080b3c81ef99120b90ef591a0491a3191e6f
+000000000000000000000000000000000000000000
+8291f1e0000090dd00000091424000009121b00000
+c00000000000000000000000000002000100000000
+a1000008151f904950000080a3690fe18131000000
+819096191b010000000000907ca000000000090147
+c0000000000000000000000000000100000000002f
+c00000000000000000000000000002000100000000
+c00000000000000000000000000001000100000001
+c00000000000000000000000000002000100000000
+c0000000000000000000000000000100000000000f
+a18012a80edb913a28099f00000000000000091095
+c0000000000000000000000000000100000000002f
+81915d50000091b7a0000080dbf0000000000915f1
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+a10000080f4f91d24000008163a0000090ee100000
+810000080aa8819560000080230912bf0000000000
+c0000000000000000000000000000100000000000f
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+c0000000000000000000000000000100000000002f
+a1904ca81fcf000000000080703000000000000000
+c0000000000000000000000000000100000000000f
+8180a100000091c1c81246917db801640000080d3e
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+a18086c0000091d22904d5000000000091e0800000
+8100000802ea814f50000090e81819db0000080822
+c00000000000000000000000000001000100000001
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+c0000000000000000000000000000100000000002f
+a1000000000081e3a00000811580000090f5f907a2
+8181720919790000090b56000000000000000802ae
+c00000000000000000000000000001000100000001
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+a191c748067a8031a817af9108f000000000000000
+000000000000000000000000000000000000000000
+810000091bce802478062190a5890f0b0000000000
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+810000090f18816010000080b048010f8180390387
+c00000000000000000000000000002000100000000
+c0000000000000000000000000000100000000002f
+000000000000000000000000000000000000000000
+819053a90b91915c6813c381264000008175690950
+c0000000000000000000000000000100000000000f
+8191e10801100000080e7f000009173e81e1800000
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000100000000
+c00000000000000000000000000001000100000001
+a081c0090e44801880000000000901b80000080795
+8090f91813ff813250000000000802b30000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8200000818f4804700000091c87000000000000000
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+800000000000000000000080189808d38198f80f17
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8100000819fc81670000000000081a238126481cac
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8190b76904020000091e6081a72800e19092280465
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+828110b80e2080ec090a259196e000008142d00000
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8200000808dd90c91000008010d000000000081a0e
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+808030000000804920000000000000000000081a0e
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80915b181a06803508199c91b9e000008197c00000
+000000000000000000000000000000000000000000
+8200000802ca809170000090b9c8112c0000091176
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+810000000000000009160100000815708024e00000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+81000009037c0000081d20000000000090c96807a6
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80910eb90d568123c918870000081cb69198400000
+81801f600000814ae80de191200900f9000008135f
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+8280bc4803928000c000000000081c97914a500000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+820000000000000000000000000000000000000000
+c0000000000000000000000000000100000000002f
+000000000000000000000000000000000000000000
+80900810000091e3d000009043f90c01807de90bfb
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8180d768109d90d0f00000000009148f90c3a00000
+c00000000000000000000000000002000100000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+82000008002990b62000000000081152811b500000
+c00000000000000000000000000002000100000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+800000080c919104081e989006300000801b391e9d
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+82000000000000000919ff800c3000000000000000
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+80902768189d9092b808ab906ef0000080d8200000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+800000091e0080efb0000000000817ea0000000000
+819008f81ee19118590bff80913804dd000008181f
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8291c4a00000901cb0000081022818ad0000080f65
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+82901c400000812e891f9d916d2000000000090348
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+829086c91c53817be8122380fd19046a91a2800000
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80812190000091d4900000000008141f8140500000
+c0000000000000000000000000000100000000002f
+8000000909b98015c8169591395903c20000091591
+820000000000904f900000910819098e9182400000
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+8191015804a491dee81d48000000000090e0291fcd
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+82000000000081e990000091b128064691abf80d6d
+c0000000000000000000000000000100000000002f
+80000008095d91c3d903318145c000008019800000
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80815cf00000900dc90d5100000000008194c805c3
+000000000000000000000000000000000000000000
+8191f22808b50000000000802ad000008057200000
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+808044b90e9d90917909ce8047681d660000000000
+8191292000000000091b6f81704804440000000000
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8290d44904409135f000000000091473000008069c
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+8190ae00000090d7700000809ff000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+82000000000080f5090161918b0914dc0000000000
+c00000000000000000000000000002000100000000
+000000000000000000000000000000000000000000
+828178790dea8129a000000000000000914a1914d4
+c0000000000000000000000000000100000000002f
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+82800cb0000091cc38036690076804b70000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8280582811178164991faa00000000000000000000
+c00000000000000000000000000002000100000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+800000081630808c3904b6806f181c9f90c8680999
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80000000000080625912a091771000000000000000
+000000000000000000000000000000000000000000
+82000000000091ea5817c581692000000000090b98
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8191f4c80c95000000000091c5a000009183981f9f
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+81000000000090b36000008029700000802a9818d8
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+8291251904d6000009106b00000000000000000000
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+809166990a7f80ec50000000000902d09031181dcb
+c0000000000000000000000000000100000000000f
+000000000000000000000000000000000000000000
+8190d790000090a54903f7000000000090d379106d
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+809052c80118000008096f0000000000812df8177c
+000000000000000000000000000000000000000000
+8291e2b91c54000000000090f2f91b1e91aef00000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+81000009063b000009004d908e400000817eb91fe7
+c00000000000000000000000000002000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+8000000905319032c81cd491c01000000000080635
+809190b8144c903d38184990e979193781d7a90f36
+c00000000000000000000000000001000100000001
+000000000000000000000000000000000000000000
+819012a0000080c4481b3a8188c00000807b6909cc
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+800000090891910b200000000009003680a3b817b9
+000000000000000000000000000000000000000000
+81803cd0000091aee0000080c40902da81d1f812f0
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+80809aa91e3c00000815a3812df000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+000000000000000000000000000000000000000000
+c00000000000000000000000000002000100000000
+c00000000000000000000000000002000000000000
+c00000000000000000000000000002001000000000
+c00000000000000000000000000002001100000000
+c00000000000000000000000000002001200000000
+c00000000000000000000000000002001400000000
+c00000000000000000000000000002001500000000
+c00000000000000000000000000002001600000000
+c00000000000000000000000000002001800000000
+c00000000000000000000000000002001900000000
+c00000000000000000000000000002001a00000000
+c00000000000000000000000000002001c00000000
+c00000000000000000000000000002001d00000000
+c00000000000000000000000000002001e00000000
diff -ruN a/tests/cases/spacing_check_off/responses.hex b/tests/cases/spacing_check_off/responses.hex
--- a/tests/cases/spacing_check_off/responses.hex
+++ b/tests/cases/spacing_check_off/responses.hex
@@ -0,0 +1,48 @@
+0000000f
+0000002f
+0000000f
+0000002f
+00000000
+00000000
+00000000
+00000000
+00000001
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000001
+00000001
+00000001
+00000000
+00000000
+00000000
+00000000
+00000001
+0000000f
+0000000f
+0000000f
+00000001
+00000001
+0000002f
+0000002f
+0000002f
+00000000
+00000000
+0000000f
+00000001
+0000000f
+00000000
+00000000
+00000000
+00000001
+00000000
+00000000
+00000001
+00000000
+00000000
+00000001
+00000000
+00000000
diff -ruN a/tests/cases/spacing_check_off/setup.hex b/tests/cases/spacing_check_off/setup.hex
--- a/tests/cases/spacing_check_off/setup.hex
+++ b/tests/cases/spacing_check_off/setup.hex
@@ -0,0 +1,32 @@
+00000000000f
+002000016000
+002101030000
+00220202a000
+120000000007
+220000000037
+320000000067
+420000000097
+1000013ec20b
+102000b7865c
+10080161878a
+1028014dc760
+1010010f403b
+103000ee4635
+2000007f8531
+2020001a8735
+2008005040e7
+202800be43c0
+2010007e030b
+2030011640d0
+30000125c1fe
+3020000685d9
+3008006ec343
+3028008f0174
+301000c74146
+30300024c11c
+4000013c44f0
+402000e3c103
+400800438003
+4028000281ac
+4010006e47ae
+40300054c6fa
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -362,7 +362,7 @@
     driver.step(True, True, packet(0, ADDRESS_CONTROL, 0))
     addresses = [ADDRESS_CONTROL, time_set_address(7), deskew_address(3), 0x0004, 0x0013, 0x1201, 0x5000]
     reads = [driver.read(address) for address in addresses]
-    assert [driver.response(cycle) for cycle in reads] == [0xF, 0x3FFFFFF, 0x3FFF, 0, 0, 0, 0]
+    assert [driver.response(cycle) for cycle in reads] == [0x2F, 0x3FFFFFF, 0x3FFF, 0, 0, 0, 0]
 
 
 def test_read_latency_back_to_back():
@@ -481,6 +481,6 @@
     subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--output", str(tmp_path)],
                    check=True, capture_output=True)
     names = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*") if path.is_file())
-    assert len(names) == 4 * 6 + 1
+    assert len(names) == 5 * 6 + 1
     match, mismatch, errors = filecmp.cmpfiles(tmp_path, case_directory, names, shallow=False)
     assert not mismatch and not errors, mismatch + errors
diff -ruN a/tests/test_model_spacing_check_off.py b/tests/test_model_spacing_check_off.py
--- a/tests/test_model_spacing_check_off.py
+++ b/tests/test_model_spacing_check_off.py
@@ -0,0 +1,186 @@
+# Reference model tests of CONTROL bit 5, spacing_check_off
+
+import sys
+from pathlib import Path
+
+import pytest
+
+SOURCE = Path(__file__).resolve().parents[1]
+sys.path.insert(0, str(SOURCE / "model"))
+
+import epc_model  # noqa: E402
+import make_cases  # noqa: E402
+from epc_model import (  # noqa: E402
+    ADDRESS_CONTROL, ADDRESS_STATUS, OPERATION_READ, OPERATION_WRITE, SPACING_CHECK_OFF,
+    STATUS_SPACING_ERROR, EpcModel, deskew_address, edge_request, packet, segment_address,
+    segment_entry, segment_index, time_set_address, time_set_entry)
+
+CHECK_ON = 0xF
+CHECK_OFF = 0xF | SPACING_CHECK_OFF
+
+
+class Driver:
+
+    def __init__(self, control=CHECK_ON):
+        self.model = EpcModel()
+        self.outputs = []
+        self.write(ADDRESS_CONTROL, control)
+
+        # spacing 3 in time set 0, and 1 or 2 by carry in time set 1
+        self.write(time_set_address(0), time_set_entry(0, 3, 0))
+        self.write(time_set_address(1), time_set_entry(0, 1, 0x7000))
+        for pin in range(4):
+            self.write(deskew_address(pin), 0)
+            self.write(segment_address(pin, segment_index(1, 0, 0)), segment_entry(200 + pin, 4096))
+
+    def step(self, valid=False, cfg=False, data=0):
+        cycle = self.model.cycle
+        self.outputs.append(self.model.step(valid, cfg, data, True))
+        return cycle
+
+    def write(self, address, value):
+        return self.step(True, True, packet(OPERATION_WRITE, address, value))
+
+    def read(self, address):
+        return self.step(True, True, packet(OPERATION_READ, address))
+
+    def edge(self, time_set=0, pattern_start=False):
+        edges = {(pin, 0): (1, 0x0100 * pin + 0x40) for pin in range(4)}
+        return self.step(True, False, edge_request(edges, time_set, pattern_start))
+
+    def idle(self, count=1):
+        for number in range(count):
+            self.step()
+
+    def response(self, request_cycle):
+        while self.model.cycle <= request_cycle + 10:
+            self.step()
+        output = self.outputs[request_cycle + 10]
+        assert output.rsp_valid and output.response.request_cycle == request_cycle
+        return output.response.data
+
+    def verdicts(self):
+        return {event.cycle: event.kind for event in self.model.events
+                if event.kind in ("spacing_error", "spacing_exempt")}
+
+
+def test_read_and_write_of_bit_5():
+    driver = Driver()
+    before = driver.read(ADDRESS_CONTROL)
+    driver.write(ADDRESS_CONTROL, 0xFFFFFFEF)
+    after = driver.read(ADDRESS_CONTROL)
+    driver.write(ADDRESS_CONTROL, CHECK_ON)
+    cleared = driver.read(ADDRESS_CONTROL)
+    assert [driver.response(cycle) for cycle in (before, after, cleared)] == [CHECK_ON, CHECK_OFF, CHECK_ON]
+
+
+def test_exempt_requests_set_nothing():
+    driver = Driver(CHECK_OFF)
+    driver.edge(pattern_start=True)
+    early = driver.edge()
+    driver.idle(5)
+    late = driver.edge()
+    reads = [driver.read(ADDRESS_STATUS) for number in range(3)]
+    assert driver.verdicts() == {early: "spacing_exempt", late: "spacing_exempt"}
+    assert [driver.response(cycle) for cycle in reads] == [0, 0, 0]
+
+
+def test_outputs_do_not_depend_on_the_bit():
+    # Phase, spacing and elapsed count run on, so only STATUS tells the two apart.
+    words = []
+    verdicts = []
+    for control in (CHECK_ON, CHECK_OFF):
+        driver = Driver(control)
+        driver.edge(1, pattern_start=True)
+        for gap in (0, 2, 0, 1, 3, 0, 0, 1):
+            driver.idle(gap)
+            driver.edge(1)
+        driver.idle(30)
+        words.append([output.vernier_word() for output in driver.outputs])
+        verdicts.append(driver.verdicts())
+    assert words[0] == words[1]
+    assert any(words[0])
+    assert verdicts[0].keys() == verdicts[1].keys() and len(verdicts[0]) >= 3
+    assert set(verdicts[0].values()) == {"spacing_error"}
+    assert set(verdicts[1].values()) == {"spacing_exempt"}
+
+
+@pytest.mark.parametrize("value, before, after", [(CHECK_OFF, "spacing_error", "spacing_exempt"),
+                                                  (CHECK_ON, "spacing_exempt", "spacing_error")],
+                         ids=["set", "cleared"])
+def test_write_acts_from_the_next_request(value, before, after):
+    driver = Driver(value ^ SPACING_CHECK_OFF)
+    driver.edge(pattern_start=True)
+    first = driver.edge()
+    driver.write(ADDRESS_CONTROL, value)
+    second = driver.edge()
+    assert driver.verdicts() == {first: before, second: after}
+
+
+def test_first_request_with_the_check_on_keeps_its_predecessors_spacing():
+    driver = Driver(CHECK_OFF)
+    driver.edge(pattern_start=True)
+    driver.idle()
+    exempt = driver.edge()
+    driver.write(ADDRESS_CONTROL, CHECK_ON)
+    driver.idle()
+    kept = driver.edge()
+    driver.write(ADDRESS_CONTROL, CHECK_OFF)
+    driver.idle(2)
+    late = driver.edge()
+    driver.write(ADDRESS_CONTROL, CHECK_ON)
+    judged = driver.edge()
+    assert kept == exempt + 3
+    assert driver.verdicts() == {exempt: "spacing_exempt", late: "spacing_exempt", judged: "spacing_error"}
+
+
+@pytest.mark.parametrize("control, expected", [(CHECK_ON, STATUS_SPACING_ERROR), (CHECK_OFF, 0)],
+                         ids=["judged", "exempt"])
+def test_clear_in_the_cycle_of_a_judged_or_exempt_request(control, expected):
+    driver = Driver(CHECK_ON)
+    driver.edge(pattern_start=True)
+    driver.edge()
+    driver.write(ADDRESS_CONTROL, control)
+    driver.idle(2)
+    set_before = driver.read(ADDRESS_STATUS)
+
+    # the clear and the request's verdict meet at the end of cycle r + 2
+    driver.edge(pattern_start=True)
+    request = driver.edge()
+    clear = driver.write(ADDRESS_STATUS, STATUS_SPACING_ERROR)
+    reads = [driver.read(ADDRESS_STATUS) for number in range(2)]
+    assert clear == request + 1
+    assert driver.response(set_before) == STATUS_SPACING_ERROR
+    assert [driver.response(cycle) for cycle in reads] == [expected, expected]
+
+
+def test_core_reset_clears_the_bit():
+    driver = Driver(CHECK_OFF)
+    driver.model.reset_core()
+    control = driver.read(ADDRESS_CONTROL)
+    driver.edge()
+    judged = driver.edge()
+    driver.idle(2)
+    status = driver.read(ADDRESS_STATUS)
+    assert driver.response(control) == 0
+    assert driver.verdicts() == {judged: "spacing_error"}
+    assert driver.response(status) == STATUS_SPACING_ERROR
+
+
+def test_tmu_reset_keeps_the_bit():
+    driver = Driver(CHECK_OFF)
+    driver.model.begin_measurement_reset()
+    during = driver.read(ADDRESS_CONTROL)
+    driver.idle(4)
+    driver.model.end_measurement_reset()
+    after = driver.read(ADDRESS_CONTROL)
+    driver.edge(pattern_start=True)
+    exempt = driver.edge()
+    assert [driver.response(cycle) for cycle in (during, after)] == [CHECK_OFF, CHECK_OFF]
+    assert driver.verdicts() == {exempt: "spacing_exempt"}
+
+
+def test_case_generator_fails_on_a_model_without_the_bit(monkeypatch):
+    monkeypatch.setattr(epc_model, "SPACING_CHECK_OFF", 0)
+    with pytest.raises(AssertionError, match="spacing_check_off: request in cycle"):
+        make_cases.build_spacing_check_off(make_cases.package_depth())
