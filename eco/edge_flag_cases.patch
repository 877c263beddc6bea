--- a/tests/cases/numeric/g0_exp.hex
+++ b/tests/cases/numeric/g0_exp.hex
@@ -12,11 +12,11 @@
 10000000045160451
 00001000100030003
 100000000413f0000
-0000c014000030004
+0000c01c000030004
 0457e0a0d41261cac
 00000000000000000
 100000000451cee98
-0000c014000030005
+0000c01c000030005
 0458304cb412929b7
 04100000041000000
 10000000045275a3a
@@ -24,7 +24,7 @@
 04627d8cd3e800000
 04092ea474086ba27
 100000000453bfa04
-00006016000030007
+0000601e000030007
 04527f9b841266519
 00000000000000000
 10000000044d7bfc0
--- a/tests/cases/numeric/g5_exp.hex
+++ b/tests/cases/numeric/g5_exp.hex
@@ -2,31 +2,31 @@
 04587487b411ff4dc
 03bb466eb3bb3e699
 10000000044fa04f7
-00001010000030010
+00001018000030010
 045ab3a1e411ff594
 0000000003f7fbd28
 10000000044fa0691
-00001010000030011
+00001018000030011
 045b86e09411ff5d0
 0000000003fffe9f8
 10000000044fa068b
-00001010000030012
+00001018000030012
 045bb08aa411ff474
 000000000403ff9c8
 10000000044fa0688
-00001010000030013
+00001018000030013
 045bb5275411ff12a
 000000000407ffff6
 10000000044fa06de
-00001010000030014
+00001018000030014
 045bb08a9411ff46e
 00000000040a00315
 10000000044fa068f
-00001010000030015
+00001018000030015
 045b86e09411ff5d0
 00000000040c00588
 10000000044fa0687
-00001010000030016
+00001018000030016
 045ab3a1e411ff594
 00000000040e0083c
 10000000044fa0694
@@ -34,7 +34,7 @@
 04587487a411ff4da
 03bb7b8e940ffd2be
 10000000044fa04f2
-00001010000030018
+00001018000030018
 045ab3a1d411ff596
 03f7fbccc00000000
 10000000044fa0690
@@ -66,11 +66,11 @@
 045dbcbef411ff4e2
 03f803d1740dff0e8
 10000000044fa05c5
-00001010000030020
+00001018000030020
 045ab3a1d411ff596
 03f7fbdf941000000
 10000000044fa0691
-00001010000030021
+00001018000030021
 045b86e09411ff5ce
 03fffe99300000000
 10000000044fa068a
@@ -102,11 +102,11 @@
 045ed9eea411ff5b2
 03ffffdbc40e0001d
 10000000044fa05ed
-00001010000030029
+00001018000030029
 045b86e09411ff5ce
 03fffea5a41000000
 10000000044fa0687
-0000101000003002a
+0000101800003002a
 045bb08aa411ff48a
 0403ff99800000000
 10000000044fa0685
@@ -138,11 +138,11 @@
 045f12139411ff385
 04040000740dfffc0
 10000000044fa061e
-00001010000030032
+00001018000030032
 045bb08a9411ff48c
 0403ff9c141000000
 10000000044fa0682
-00001010000030033
+00001018000030033
 045bb5274411ff12a
 0407fffa000000000
 10000000044fa06dc
@@ -174,11 +174,11 @@
 045f18533411ff068
 04080000040dfffa0
 10000000044fa06af
-0000101000003003b
+0000101800003003b
 045bb5275411ff12e
 04080001b41000000
 10000000044fa06d9
-0000101000003003c
+0000101800003003c
 045bb08a9411ff484
 040a0030c00000000
 10000000044fa068c
@@ -210,11 +210,11 @@
 045f12138411ff386
 0409ffffe40dfffc0
 10000000044fa061b
-00001010000030044
+00001018000030044
 045bb08a9411ff48c
 040a0033441000000
 10000000044fa0688
-00001010000030045
+00001018000030045
 045b86e08411ff5da
 040c005b600000000
 10000000044fa0684
@@ -246,11 +246,11 @@
 045ed9eeb411ff5ae
 040c0009240e0001d
 10000000044fa05ef
-0000101000003004d
+0000101800003004d
 045b86e09411ff5cc
 040c0054f41000000
 10000000044fa0682
-0000101000003004e
+0000101800003004e
 045ab3a1c411ff59a
 040e0086a00000000
 10000000044fa0695
@@ -282,7 +282,7 @@
 045dbcbee411ff4d0
 040dff0cc40dff0bc
 10000000044fa05c7
-00001010000030056
+00001018000030056
 045ab3a1b411ff59e
 040e0085c41000000
 10000000044fa0697
@@ -290,31 +290,31 @@
 045874879411ff4e4
 040ffd32d3bb32c50
 10000000044fa04f3
-00001010000030058
+00001018000030058
 045ab3a1c411ff59e
 0410000003f7fbd05
 10000000044fa0698
-00001010000030059
+00001018000030059
 045b86e08411ff5d0
 0410000003fffea1b
 10000000044fa067e
-0000101000003005a
+0000101800003005a
 045bb08a8411ff490
 041000000403ff9c6
 10000000044fa068c
-0000101000003005b
+0000101800003005b
 045bb5275411ff138
 041000000407ffff6
 10000000044fa06d8
-0000101000003005c
+0000101800003005c
 045bb08a8411ff48a
 04100000040a00318
 10000000044fa0689
-0000101000003005d
+0000101800003005d
 045b86e08411ff5c4
 04100000040c00561
 10000000044fa0680
-0000101000003005e
+0000101800003005e
 045ab3a1c411ff59e
 04100000040e00862
 10000000044fa0695
--- a/tests/cases/numeric/g7_cfg.hex
+++ b/tests/cases/numeric/g7_cfg.hex
@@ -0,0 +1,4 @@
+0000000003060606
+41a000003ca3d70a
+3e80000041200000
+0000000041300000
--- a/tests/cases/numeric/g7_exp.hex
+++ b/tests/cases/numeric/g7_exp.hex
@@ -0,0 +1,76 @@
+0000701d000030063
+0456d0f094120b142
+040c709c400000000
+10000000044b17950
+0000701d000030064
+0456d0f094120b13e
+040c709c141000000
+10000000044b1795a
+0000701d000030065
+0456d0f0e4120b142
+00000000040c709c4
+10000000044b1794f
+0000701d000030066
+0456d0f074120b140
+04100000040c709c2
+10000000044b17957
+0000a02d000030067
+046a43bd2412020c8
+04093274c4089847c
+000000000457a5eac
+0405981aa00000000
+10000000044b2b2c3
+0000b02d000030068
+046a57f6141202268
+0409322104089af12
+000000000457a8182
+04059794341000000
+10000000044b2cb4e
+0000a02d000030069
+046a3dd54412024b5
+040931bd44089913d
+000000000457a5805
+00000000040598a10
+10000000044b2b903
+0000b02d00003006a
+046a6878041200f70
+040934d8b408987c3
+000000000457ab73a
+041000000405975fc
+10000000044b2ce01
+0000f03c00003006b
+046efa155412e613c
+0401c8d8240bfe3f0
+00000000045563a3f
+040c2f7de401010f3
+00000000045400c86
+04059968b00000000
+10000000044c32b43
+0000c03c00003006c
+046f486be41202d8d
+04019f11240c0103e
+0000000004555db94
+040c33490401337b4
+0000000004547fffc
+04059ec6841000000
+10000000044b1c4b8
+0000d03c00003006d
+046efcde9412cd2d6
+0401bc92840c0318c
+00000000045599b05
+040c2d514400fd79f
+00000000045405dc0
+0000000004056d379
+10000000044b2dd78
+0000d03c00003006e
+046f467cf412028be
+040c33fe640138e82
+000000000454946e6
+04019a08840c0001b
+00000000045548128
+0410000004059f29e
+10000000044b1b3c3
+0000301100003006f
+0464c95a2411fdcd5
+0406cd128408ccaf5
+100000000453b86ce
--- a/tests/cases/numeric/g7_table.hex
+++ b/tests/cases/numeric/g7_table.hex
@@ -0,0 +1,256 @@
+b9ac97633e995521
+bc2c7f1e00000000
+ba8128d13e9929fb
+bc2b5c7dbc2c7f1e
+bad652693e98a8d2
+bc291a69bcabedce
+bb150a2e3e97d280
+bc25bf34bd003d81
+bb3df2263e96a86c
+bc215437bd29ad4e
+bb659ea73e952c87
+bc1be5b2bd52025c
+bb85e84e3e93614a
+bc15829abd78fbc9
+bb9826823e9149a9
+bc0e3c61bd8f2e38
+bba96ec13e8ee90f
+bc0626afbda0f5c4
+bbb9a86f3e8c4354
+bbfaae41bdb1ba9a
+bbc8bdc13e895cb2
+bbe7c9dabdc1657e
+bbd69be83e8639bb
+bbd3d12dbdcfe21b
+bbe333353e82df4b
+bbbef71ebddd1f2e
+bbee77303e7ea4fd
+bba96fc1bde90ea0
+bbf85ea93e773143
+bb936f9ebdf3a59c
+bc0071db3e6f6e4e
+bb7a560dbdfcdc96
+bc0401d83e676730
+bb4daacdbe0257a3
+bc06df8a3e5f2713
+bb214143be058e4e
+bc090cb93e56b91a
+baeaf1f1be081353
+bc0a8ca13e4e284f
+ba95584abe09e937
+bc0b63da3e457f85
+ba04bae1be0b13e8
+bc0b983d3e3cc947
+38d64f0ebe0b98a3
+bc0b30c83e340fc3
+3a32c986be0b7dd9
+bc0a357d3e2b5cb7
+3aa12895be0acb0f
+bc08af3e3e22b95f
+3ae44865be0988be
+bc06a7ad3e1a2e6b
+3b11370cbe07c02d
+bc0429053e11c3f0
+3b2daad7be057b51
+bc013df73e098160
+3b476692be02c4a6
+bbfbe30c3e016d81
+3b5e5a10bdff4e17
+bbf49dcd3df31cd1
+3b727daabdf85b47
+bbecc2b13de3d2f4
+3b81e8ebbdf0c759
+bbe468193dd506c9
+3b892f55bde8a8cb
+bbdba4083dc6c047
+3b8f199fbde015d5
+bbd28bed3db90607
+3b93b286bdd7243b
+bbc934763dabdd48
+3b97079ebdcde913
+bbbfb1633d9f4a01
+3b9928efbdc47899
+bbb615613d934eea
+3b9a289bbdbae60a
+bbac71ef3d87ed94
+3b9a1a74bdb14381
+bba2d7413d7a4ceb
+3b9913a0bda7a1d9
+bb9954333d65f203
+3b972a3bbd9e109f
+bb8ff6393d52c77c
+3b9474f6bd949dfc
+bb86c95a3d40c8b5
+3b910ac7bd8b56ac
+bb7bb0563d2fef8a
+3b8d0299bd824600
+bb6a57b13d203484
+3b8872ffbd72ebac
+bb5998503d118f09
+3b8371f6bd61dd4d
+bb497f0b3d03f584
+3b7c295abd516f0e
+bb3a16253ceebb27
+3b70de9fbd41ac78
+bb2b656d3cd77862
+3b6529c4bd329e8e
+bb1d72653cc20bb5
+3b592e3bbd244bf2
+bb1040703cae5d68
+3b4d0cb3bd16b90e
+bb03d0fa3c9c555a
+3b40e2f2bd09e843
+baf0475c3c8bdb3b
+3b34cbc6bcfbb428
+bada6d3e3c79ad8b
+3b28defabce51aaf
+bac60cfa3c5e5fe3
+3b1d3160bccffed0
+bab31d843c459e44
+3b11d4dbbcbc58a4
+baa193c13c2f3a93
+3b06d87ebcaa1e09
+ba9162de3c1b081b
+3af8914fbc9942f9
+ba827ca73c08dbbf
+3ae45e5bbc89b9e4
+ba69a3a73bf11855
+3ad1270bbc76e7fd
+ba50a49e3bd3e3e0
+3abef5ecbc5cc31b
+ba39daf83bb9cf4c
+3aadd190bc44e45e
+ba2524e63ba293ed
+3a9dbcf7bc2f2a2c
+ba1260693b8def50
+3a8eb7f2bc1b728d
+ba016bb73b774687
+3a80bf8ebc099b8f
+b9e44b183b56eb99
+3a679ceabbf3073a
+b9c8dade3b3a6236
+3a4fba9fbbd6139d
+b9b047db3b2146da
+3a39c639bbbc1c49
+b99a55973b0b3ddf
+3a25ab11bba4e382
+b986ca513aefe658
+3a135275bb902e20
+b96ade6c3ace33c4
+3a02a439bb7b87a3
+b94c21153ab0d7f6
+39e70e6dbb5ade94
+b930fb853a9753d3
+39cbc379bb3dfcc7
+b91913133a813463
+39b333edbb248458
+b90413893a5c2401
+399d2c84bb0e1dda
+b8e35e133a3b1f1f
+39897aefbaf4f093
+b8c33bdc3a1eb35c
+396fdc96bad291d7
+b8a73d1d3a064be1
+3950af0bbab49644
+b88eea0839e2c87a
+39351352ba9a8063
+b873ab8839bf0df8
+391cb427ba83ddf9
+b84f3ba439a09887
+39074144ba608ee7
+b82fd2d13986b113
+38e8df16ba3ebe96
+b814d19c39616d71
+38c7f240ba21a2b4
+b7fb52c1393c390a
+38ab3aceba08a46c
+b7d3b5f7391cceb2
+389241e7b9e67a24
+b7b1eb04390257f3
+38793589b9c1e9aa
+b7952a0c38d83525
+3853c4b6b9a2c2f9
+b779859238b2eaa2
+38337dc4b9884a62
+b750349a3893b9ef
+3817beb2b963b553
+b72d51bd387366b8
+37ffebedb93dc5a7
+b70feffa38481249
+37d742c9b91dc829
+b6ee821f3824164b
+37b49a08b902dfd0
+b6c5241f38064607
+379723e5b8d8991e
+b6a2908137db4306
+377c550bb8b2d025
+b685bc8737b29ee5
+37521ba4b8934584
+b65b85ea37912fc4
+372e82c2b872041f
+b633bed6376b7e0d
+37109501b846636e
+b612d45e373e8e57
+36eef96fb8223e2e
+b5ef51be3719d940
+36c50111b8045f00
+b5c293af36f7de10
+36a20061b7d77dbc
+b59dd40936c73924
+3684e333b7aefda4
+b57f70a2369fc422
+365978c6b78dc4d7
+b54e39f2367fac1c
+363181fdb7652b7c
+b5261abb364c1d9f
+361087cdb738cafd
+b50579a6362296f0
+35eac7a6b714a90a
+b4d6026636013887
+35be3926b6eea02a
+b4ab2a9635ccf074
+3599be8db6bf11e0
+b488948a35a225cf
+3577e9bab698a23d
+b45974c4358000ac
+35476419b6734a0b
+b42cb5043549a427
+351ff95bb6417105
+b408d8ba351e76e6
+35000942b61972ae
+b3d85bb434f8816f
+34cc731cb5f2e0bb
+b3aaa2a334c26a82
+34a2d62bb5bfc3f4
+b38642e33497c1da
+348160ceb5970e6a
+b352ca2c346c6242
+344d1708b56d6c6c
+b325158a3437afb7
+342228f4b53a26aa
+b300fce1340e6a54
+33ffcfb9b5119c6d
+b2c9195733dc5638
+33c9494eb4e344ec
+b29c65b533aa0fe2
+339e0015b4b0f298
+b272b2cf3382f675
+33777266b4897293
+b23bdf6733494036
+33414c48b455088d
+b211180b331a485c
+3316a27cb424b57b
+b1df974432ec04b3
+32ea35dcb3fe19b7
+b1abe09832b41ee2
+32b5a3d9b3c38c40
+b183d144328926bc
+328c87f1b396234a
+b149b81d325064d6
+3258edfeb366029b
+b119fc7a321df6ce
+32270780b32fc71b
+b0ea8d0631eeef60
+32004c9db306053b
+b0b237f531b44c1e
+31c4a0a5b2cbe428
--- a/tests/cases/numeric/g7_win.hex
+++ b/tests/cases/numeric/g7_win.hex
@@ -0,0 +1,286 @@
+00000000000030063
+000a000a000a000a0
+000a000a000a000a0
+000a000a100a100a0
+000a000a000a000a0
+000a900ae00a000a0
+000a000a000a100a3
+0011300a000a000a0
+000a100a500b800e5
+000a000a000a000a0
+000b5010d01dd02ae
+000a000a000a000a2
+001bb03da05fc00a0
+000a000a000a600d7
+0056a089300a000a0
+000a100a900f20244
+0075600a000a000a0
+000a800e5020304ab
+000a000a000a000a0
+000c1014a029203da
+000a000a000a000a4
+100000000000000a0
+00000000000030064
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a100a1
+000a100a000a000a0
+000a000ae00a900a3
+000a100a000a000a0
+0011300e500b800a5
+000a000a000a000a0
+001dd010d00b500a2
+000a000a000a002ae
+001bb00d700a600a0
+000a000a005fc03da
+000f200a900a100a0
+000a00893056a0244
+000a800a000a000a0
+0075604ab020300e5
+000a000a000a000a0
+00292014a00c100a4
+100000000000003da
+00000000000030065
+0011300ae00a100a0
+00756089305fc02ae
+000a900a100a003da
+0056a03da01dd00e5
+000a000a0029204ab
+001bb010d00b800a3
+000a0014a02030244
+000b500a500a100a0
+000c100e500f200d7
+000a100a000a000a0
+000a800a900a600a2
+000a000a000a000a4
+000a100a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+100000000000000a0
+00000000000030066
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a000a0
+000a000a000a100a0
+000a100a000a000a0
+000a800a900a600a2
+000a100a000a000a4
+000f200d700b500a5
+000a000a000c100e5
+001bb010d00b800a3
+000a0014a02030244
+001dd00e500a900a1
+0029204ab056a03da
+0011300ae00a100a0
+00756089305fc02ae
+100000000000003da
+00000000000030067
+000ac00b400d000ef
+000a200a600ad00af
+00115019b023700a0
+000e201210132010d
+00391054500a300b3
+0038803e602e20255
+0085e00b2010d021a
+00b4a07b504ab05c2
+000db020605750a20
+00d8106b005f107ff
+00339099a12471469
+0064203f904a6010d
+00a1f134c158a0e19
+001f201e40113035f
+00bdf0d3808b203c8
+000db00e602480658
+004f0036201aa00f5
+000b801310296047b
+0012900d300ad00a6
+000bc010201600177
+100000000000000a5
+00000000000030068
+000a900a300a100a0
+000d100b700b000af
+000c100a700a100ef
+001360132013200fc
+000c800a5023901a8
+003b803e602b30160
+000af055303d7030f
+00b4a076703150121
+0088a06a6070b0a6e
+00d370530019100bc
+007990b1a12911469
+00574019f00be0850
+00aee1374158a0df1
+0013900b204fc05ba
+00beb0d3808a60388
+000a6021803000698
+004f00360019f00d5
+000ed015102a1047d
+0012900d200aa00a1
+000bf010301600177
+100000000000000aa
+00000000000030069
+008580544023700ef
+000d701d9049507f2
+0038b019b00d000a6
+0019a037c0591059d
+0011b00b500a600d3
+00457056104490255
+000b200b30118025a
+00b8c07b503440132
+000db020805810a48
+00d3f0536019200bc
+00339099b124b1469
+00574019f00be010d
+00a1f134c15860df2
+0013900b20113035f
+00bdf0d3608a50388
+000a600e602480658
+004f00360019f00d5
+000b801310296047b
+0012900d200aa00a1
+000bc010201600177
+100000000000000a5
+0000000000003006a
+000a900a300a100a0
+000a200a600ad00ae
+000c100a700a100a0
+000e20121013100fc
+000c800a500a300b3
+0038803e102b30160
+000af00b2010d021a
+00b42076703150122
+000db020605750a20
+00d3f0536019200bc
+00339099b124b1469
+005a401af00c1010d
+00a2b137415d00e40
+0018d00c201140361
+00cae0eb60a3b047d
+000d600e702530698
+009500800046901c9
+000bb0151034e06d5
+008d80572024000f0
+000f10234054908ba
+100000000000000aa
+0000000000003006b
+000d000f001000100
+003a003e003700190
+001400190026001d0
+00ba0086004c00170
+00350055003600930
+00eb0074002300140
+00ac006500e301370
+006e002c004300650
+006500ee012000ce0
+0044006f0082008e0
+007500a30094005d0
+00e900bb007400420
+00380059006800b40
+00c400650019003c0
+002f008c00e601210
+004a0009000e001a0
+006e00c900ee009e0
+000f000d0008002a0
+005a00670030002b0
+000b0010002100300
+100000000000000b0
+0000000000003006c
+000ec00ab00a100a0
+003a60473037a01d8
+000c200a400a10227
+00bed08f904310181
+000bd00a905c409dc
+00e94069e023400fa
+000e50b28112913cd
+006c5030801fa0162
+00de4124013750e15
+005df05c603da01cb
+00c010b80089305f4
+00d18088e03800ae4
+00489048f07370bf7
+00bbd04a705740525
+0035608b7103f1212
+003d701fc01c101be
+006f80d110e8c097f
+000da00d101040280
+0064706f304a80216
+000a700c501760380
+100000000000000a6
+0000000000003006d
+0095004f002900100
+00340059006e008a0
+0039001b000d00200
+00bb00c3008400680
+00110006004600910
+0103007b002d001d0
+000d006700ef01370
+0063003f002600250
+006500ef012100e20
+00410058003d001b0
+007500a30094005d0
+00db0094003600420
+00380059006800b20
+00b900510019003c0
+002f008c00e6011d0
+00460009000e001a0
+006e00c900ed009c0
+000f000d0008002a0
+005a00670030002b0
+000b0010002100300
+100000000000000b0
+0000000000003006e
+000ec00ab00a100a0
+003760463037601d8
+000c200a400a101d8
+00b9908e804300181
+000bd00a9042e08e8
+00e650699023400fa
+000e506870e5f12d9
+006bd030801fb0162
+006350d9f11df0dc6
+005e705cc03db01cb
+007a10a02084c05f4
+00d48089e038303a1
+003c7048f077d0c46
+00c1104b8018c02cc
+004180a3511d51306
+0040700ca011301be
+00b5811b211560a74
+000a800d101b204d8
+00df60b94063e0265
+000d901f6055e0ac3
+100000000000000a6
+0000000000003006f
+000d400b200a300a0
+000ad00cc00f200f7
+0010d00b500a200a2
+001ac029202af01de
+000e900a800ae00f2
+0075c07bf04ea0218
+000b000d101bc043f
+00ea1090f03840130
+0010102ce07bf0ddd
+00a1103dc014100b2
+0031108990f71104c
+002b0010700ab010d
+005b50a110a9d06a4
+000c500a400e5022e
+0040c043f02ce015f
+000a100b901300278
+0015f011300c700a8
+000a500be01010154
+000ad00a500a100a0
+000a300ab00b500b6
+100000000000000a1
--- a/tests/cases/numeric/groups.hex
+++ b/tests/cases/numeric/groups.hex
@@ -1,4 +1,4 @@
-00000007
+00000008
 00000009
 000000c6
 00000020
@@ -20,3 +20,6 @@
 00000003
 00000042
 0000000c
+0000000d
+0000011e
+0000004c
--- a/tests/cases/quarter/g0_exp.hex
+++ b/tests/cases/quarter/g0_exp.hex
@@ -68,7 +68,7 @@
 10000000045181e3d
 0000100010005000c
 100000000411d0000
-0000c01400005000d
+0000c01c00005000d
 04591a57641c9da1f
 00000000041000000
 10000000042bf614c
--- a/tests/cases/workload/g0_exp.hex
+++ b/tests/cases/workload/g0_exp.hex
@@ -68,7 +68,7 @@
 10000000045181e3d
 0000100010001000c
 100000000411d0000
-0000c01400001000d
+0000c01c00001000d
 04591a57641c9da1f
 00000000041000000
 10000000042bf614c
