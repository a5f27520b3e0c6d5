diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -137,14 +137,16 @@
                         detail = {}
                         after = model.accumulate(before, total, detail)
                         accumulators[t][j] = after
+                        if total[0] == 'inf' and model.fp32_is_inf(before) and before >> 31 != total[1]:
+                            count['opposite_infinities'] += 1
                         if total[0] == 'finite' and not model.fp32_is_nan(before) \
                                 and not model.fp32_is_inf(before):
                             count['round_' + detail['rounding']] += 1
                             self.measure_carry(before, total, after)
                             self.measure_add(before, total)
         for data, last in beats:
-            for t in range(8):
-                word = (data >> (32 * t)) & model.FP32_MASK
+            words = [(data >> (32 * t)) & model.FP32_MASK for t in range(8)]
+            for t, word in enumerate(words):
                 if model.fp32_is_nan(word):
                     count['result_nan'] += 1
                 elif model.fp32_is_inf(word):
@@ -153,6 +155,12 @@
                     count['result_zero'] += 1
                 else:
                     count['result_finite'] += 1
+            special = [t for t, word in enumerate(words) if model.fp32_is_nan(word) or model.fp32_is_inf(word)]
+            if special and len(special) < 8:
+                count['mixed_beat'] += 1
+            if len(special) == 1:
+                kind = 'nan' if model.fp32_is_nan(words[special[0]]) else 'inf'
+                self.lanes['lone_%s_word' % kind].add(special[0])
 
     def measure_block(self, xs, ws, fx, fw, tile):
         count = self.coverage
@@ -732,7 +740,67 @@
     return case
 
 
-CASES = [workload, formats, vsweep, backpressure, resets, row, lanes, edges]
+# RESULT FLAGS
+# Row 8o + t of a block reaches tile t at offset o in row mode, so a special code in rows 9o (tile o) or 9o + 4
+# (tile o + 4) makes one word of each beat non-finite and leaves the other seven finite. The stream elements are
+# positive and nonzero, so a product takes the sign of its stationary element and never pairs zero with infinity.
+
+def positive_finite(rng):
+    return nonzero_finite(rng) & 0x7F
+
+
+def special_rows_block(rng, rows):
+    """Finite nonzero rows, with the code rows[r] in one lane of each row r named."""
+    block = [[nonzero_finite(rng) for _ in range(32)] for _ in range(32)]
+    for r, special in rows.items():
+        block[r][rng.randrange(32)] = special
+    return block
+
+
+def flags(num_acc, seed):
+    case = Case('flags', num_acc, seed)
+    rng = case.rng
+    low = [9 * offset for offset in range(4)]
+    high = [9 * offset + 4 for offset in range(4)]
+    pairs = [8 * offset + t for offset in range(4) for t in (offset, 7 - offset)]
+    blocks = [
+        special_rows_block(rng, {r: 0x7C if r % 2 == 0 else 0xFC for r in low}),
+        special_rows_block(rng, {r: 0x7C if r % 2 == 0 else 0xFC for r in high}),
+        special_rows_block(rng, {r: rng.choice(NAN_CODES[E5M2]) for r in low}),
+        special_rows_block(rng, {r: rng.choice(NAN_CODES[E5M2]) for r in high}),
+        special_rows_block(rng, {r: 0x7C for r in pairs}),
+        special_rows_block(rng, {r: 0xFC for r in pairs}),
+        special_rows_block(rng, dict([(9 * offset, 0x7C) for offset in range(4)] +
+                                     [(8 * offset + (offset + 5) % 8, 0x7F) for offset in range(4)])),
+        special_rows_block(rng, {}),
+    ]
+    for block, rows in enumerate(blocks):
+        case.fill_block(block, rows, interleaved_rows())
+
+    def vectors(count):
+        return [[positive_finite(rng) for _ in range(32)] for _ in range(count)]
+
+    # an infinity, then a NaN, alone in each word
+    for first in (0, 2):
+        table = [(first + half, offset) for half in (0, 1) for offset in range(4)]
+        case.job(2, 1, 8, 0, first // 2, E5M2, table, vectors(16))
+
+    # +inf from the first slice and -inf from the second give NaN in words o and 7 - o
+    table = [(block, offset) for offset in range(4) for block in (4, 5)]
+    case.job(2, 2, 4, 0, E4M3, E5M2, table, vectors(16))
+
+    # finite words only
+    case.job(4, 2, 2, 0, E5M2, E5M2, [(7, offset) for offset in range(4)], vectors(16))
+
+    # an infinity and a NaN in one beat
+    case.job(2, 1, 4, 0, E4M3, E5M2, [(6, offset) for offset in range(4)], vectors(8))
+
+    # infinities of one sign from two slices, then of both signs in different words: no NaN
+    case.job(2, 2, 2, 0, E5M2, E5M2, [(4, 0), (4, 1), (4, 2), (5, 3)], vectors(8))
+    return case
+
+
+CASES = [workload, formats, vsweep, backpressure, resets, row, lanes, edges, flags]
 
 
 # README
@@ -759,6 +827,8 @@
     ('result_nan', 'NaN result words'),
     ('result_inf', 'infinite result words'),
     ('result_zero', '+0 result words'),
+    ('opposite_infinities', 'infinities of opposite sign from two slices'),
+    ('mixed_beat', 'beats with finite and non-finite words'),
     ('zero_block_ahead', 'zero block sums above a nonzero accumulator'),
 ]
 
@@ -775,6 +845,8 @@
     ('lane_subnormal_x0', 'tile lanes with an E4M3 subnormal stream term'),
     ('lane_subnormal_x1', 'tile lanes with an E5M2 subnormal stream term'),
     ('add_positions', 'leading-one positions of the FP32 add (1 to 30)'),
+    ('lone_inf_word', 'words that alone are infinite in their beat (0 to 7)'),
+    ('lone_nan_word', 'words that alone are NaN in their beat (0 to 7)'),
 ]
 
 DESCRIPTIONS = {
@@ -805,6 +877,11 @@
              'remainder, reaching every leading-one position of the FP32 add twice, and with zero '
              'block sums whose emax lies far above a small accumulator. The last jobs read all 16 '
              'slice table entries and run S = 17, S = 9 and R = 31.',
+    'flags': 'Blocks with an infinity or a NaN in one row of each offset, so that one word of a beat is '
+             'non-finite and seven are finite. Jobs (V = 2 or 4) put an infinity, then a NaN, alone in each '
+             'word, reach NaN by adding +inf and -inf from two slices of a reduction, give finite words only, '
+             'put an infinity and a NaN in one beat, and add infinities that give no NaN. The RESULT_FLAGS '
+             'runs use it.',
 }
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -559,6 +559,9 @@
     def test_row(self):
         self.check(self.replay('row'), [])
 
+    def test_flags(self):
+        self.check(self.replay('flags'), [])
+
 
 # RUNNER
 
diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -50,47 +50,57 @@
   emax lies far above a small accumulator. The last jobs read all 16 slice table entries and
   run S = 17, S = 9 and R = 31.
 
+* ``flags``: Blocks with an infinity or a NaN in one row of each offset, so that one word of
+  a beat is non-finite and seven are finite. Jobs (V = 2 or 4) put an infinity, then a NaN,
+  alone in each word, reach NaN by adding +inf and -inf from two slices of a reduction, give
+  finite words only, put an infinity and a NaN in one beat, and add infinities that give no
+  NaN. The RESULT_FLAGS runs use it.
+
 Sizes and what the data exercises, counted over every tile:
 
-=================================================== ======== ======== ======== ============ ======== ======== ======== ========
-Item                                                workload formats  vsweep   backpressure resets   row      lanes    edges
-=================================================== ======== ======== ======== ============ ======== ======== ======== ========
-fill beats                                          512      512      512      256          128      192      512      512
-jobs                                                1        18       24       2            4        1        18       16
-vectors                                             512      560      1182     272          36       256      384      524
-result beats                                        256      408      576      112          24       128      384      372
-block sums                                          4096     4480     9456     2176         288      2048     3072     4192
-ties rounded down to even                           208      99       309      83           10       67       0        65
-ties rounded up to even                             209      115      315      76           8        65       0        42
-other sums rounded up                               90       316      1398     329          33       155      0        200
-other sums rounded down                             91       294      1366     357          24       158      0        230
-additions that carry into the next binade           474      106      424      119          8        127      0        77
-subtractions that lose a binade                     599      131      626      158          15       150      0        535
-subtractions that give +0                           0        185      0        0            0        0        0        0
-negative block sums                                 2044     1797     4692     1108         136      1020     0        1407
-block sums that cancel to 0                         0        223      0        0            0        0        0        96
-terms truncated at the window                       2393     23383    51005    7792         2319     3078     0        7293
-nonzero terms 23 binades below emax                 0        455      1069     158          68       35       0        212
-terms 24 binades below emax                         0        1455     3360     531          151      150      0        402
-blocks with a NaN stream element                    0        128      0        0            0        0        0        512
-blocks with a NaN stationary element                0        216      0        0            0        0        1920     0
-blocks with zero times infinity                     0        67       0        0            0        0        512      512
-blocks with +inf and -inf products                  0        19       0        0            0        0        0        0
-blocks with a product of largest values             0        137      2        0            1        0        0        0
-blocks with a subnormal stream element              0        2544     3976     1000         136      976      240      1136
-NaN result words                                    0        428      0        0            0        0        2432     1024
-infinite result words                               0        90       0        0            0        0        640      256
-+0 result words                                     0        471      0        0            0        0        0        0
-zero block sums above a nonzero accumulator         0        0        0        0            0        0        0        96
-tile lanes with a lone stationary NaN               0        22       0        0            0        0        256      0
-tile lanes with a lone stationary infinity          0        3        0        0            0        0        256      0
-tile lanes with zero times stationary infinity      0        4        0        0            0        0        0        256
-tile lanes with a lone stream NaN                   0        104      0        0            0        0        0        256
-tile lanes with a lone stream infinity              0        56       0        0            0        0        0        256
-tile lanes with stream infinity times zero          0        51       0        0            0        0        256      0
-tile lanes with an E4M3 subnormal stationary term   0        256      249      162          41       119      0        256
-tile lanes with an E5M2 subnormal stationary term   0        213      103      0            4        0        0        256
-tile lanes with an E4M3 subnormal stream term       0        256      256      256          128      256      0        256
-tile lanes with an E5M2 subnormal stream term       0        256      240      89           63       0        0        256
-leading-one positions of the FP32 add (1 to 30)     9        9        11       10           5        8        0        30
-=================================================== ======== ======== ======== ============ ======== ======== ======== ========
+====================================================== ======== ======== ======== ============ ======== ======== ======== ======== ========
+Item                                                   workload formats  vsweep   backpressure resets   row      lanes    edges    flags
+====================================================== ======== ======== ======== ============ ======== ======== ======== ======== ========
+fill beats                                             512      512      512      256          128      192      512      512      256
+jobs                                                   1        18       24       2            4        1        18       16       6
+vectors                                                512      560      1182     272          36       256      384      524      80
+result beats                                           256      408      576      112          24       128      384      372      60
+block sums                                             4096     4480     9456     2176         288      2048     3072     4192     640
+ties rounded down to even                              208      99       309      83           10       67       0        65       11
+ties rounded up to even                                209      115      315      76           8        65       0        42       14
+other sums rounded up                                  90       316      1398     329          33       155      0        200      5
+other sums rounded down                                91       294      1366     357          24       158      0        230      7
+additions that carry into the next binade              474      106      424      119          8        127      0        77       29
+subtractions that lose a binade                        599      131      626      158          15       150      0        535      39
+subtractions that give +0                              0        185      0        0            0        0        0        0        0
+negative block sums                                    2044     1797     4692     1108         136      1020     0        1407     297
+block sums that cancel to 0                            0        223      0        0            0        0        0        96       0
+terms truncated at the window                          2393     23383    51005    7792         2319     3078     0        7293     834
+nonzero terms 23 binades below emax                    0        455      1069     158          68       35       0        212      56
+terms 24 binades below emax                            0        1455     3360     531          151      150      0        402      70
+blocks with a NaN stream element                       0        128      0        0            0        0        0        512      0
+blocks with a NaN stationary element                   0        216      0        0            0        0        1920     0        24
+blocks with zero times infinity                        0        67       0        0            0        0        512      512      0
+blocks with +inf and -inf products                     0        19       0        0            0        0        0        0        0
+blocks with a product of largest values                0        137      2        0            1        0        0        0        0
+blocks with a subnormal stream element                 0        2544     3976     1000         136      976      240      1136     0
+NaN result words                                       0        428      0        0            0        0        2432     1024     40
+infinite result words                                  0        90       0        0            0        0        640      256      40
++0 result words                                        0        471      0        0            0        0        0        0        0
+infinities of opposite sign from two slices            0        0        0        0            0        0        0        0        16
+beats with finite and non-finite words                 0        44       0        0            0        0        0        0        52
+zero block sums above a nonzero accumulator            0        0        0        0            0        0        0        96       0
+tile lanes with a lone stationary NaN                  0        22       0        0            0        0        256      0        12
+tile lanes with a lone stationary infinity             0        3        0        0            0        0        256      0        26
+tile lanes with zero times stationary infinity         0        4        0        0            0        0        0        256      0
+tile lanes with a lone stream NaN                      0        104      0        0            0        0        0        256      0
+tile lanes with a lone stream infinity                 0        56       0        0            0        0        0        256      0
+tile lanes with stream infinity times zero             0        51       0        0            0        0        256      0        0
+tile lanes with an E4M3 subnormal stationary term      0        256      249      162          41       119      0        256      0
+tile lanes with an E5M2 subnormal stationary term      0        213      103      0            4        0        0        256      0
+tile lanes with an E4M3 subnormal stream term          0        256      256      256          128      256      0        256      0
+tile lanes with an E5M2 subnormal stream term          0        256      240      89           63       0        0        256      0
+leading-one positions of the FP32 add (1 to 30)        9        9        11       10           5        8        0        30       7
+words that alone are infinite in their beat (0 to 7)   0        3        0        0            0        0        0        0        8
+words that alone are NaN in their beat (0 to 7)        0        3        0        0            0        0        0        0        8
+====================================================== ======== ======== ======== ============ ======== ======== ======== ======== ========
diff -ru a/tests/cases/flags/fill.hex b/tests/cases/flags/fill.hex
--- a/tests/cases/flags/fill.hex
+++ b/tests/cases/flags/fill.hex
@@ -0,0 +1,256 @@
+0000c31c9d49b6b7193d46ab3b242a403cc8c8a4333438ae207c2bad401bbe474aa5
+0004b1452a259c4da8c72e2ccd3ca8ba99cd9abf50b540429c314cb6334132a2bcc2
+000148c5a4bf3f2bab332b34aabfa4b5af34b32db0294ab5b3c62aba3a33cdcc283d
+00053d3128ca20c947c4429bc926383126a8474ab4bea31b32b6ba1b42cf41ab2037
+0002c2a33cd0a1c5a83998c4cb30cbc7a149a6b819b241249d9e39461c3e3c4dc8cd
+00069f9e214eb9a2b2ae3c1d201d3f3220ae27cf9e33b948b118b4c2349bcdbca01d
+0003bec5b2bdaec09f26cfa8c94598be25c6449a203f47c0b4461cbb30af31d02341
+000732c22b4ec3a1a92ac04c4bca9faabdb94b3b212aa5269d4446483fa631a434d0
+00081934b39ace461e463f412531be41b926bac7ab32b8cf9a23cbc63cccc735cdac
+000c1d45cab6c1a7cdb8a7b0aa98c2a7423d2f36429f23a6cf409bad35413bc4c718
+0009b1b7b2cba59838cfaf9dfcca46a4261e481bb8cdafc618bfa6249d43223e4ec7
+000d9ead36293bc8459e4c49359daa29bdce312e1941cdae191d429d4aabcd3337a5
+000ac9c7b7a53f1f343a9d9f3bb7cba0c938aa1c9b454ea5be2fa82cb5c1271f209f
+000e40ac9ab5aab233acc71c2b4b2b981fb7b9b94a3639a83baeb035cc9a361b9eac
+000b4029a9c419203421a126c94d44c73f4dc0a0c826a89cc7b5a9374bbcaa1faab2
+000f3234a8b6411cca38b539cbc22e411bbaafd02fa11cc0b6a35047c49934c52f32
+0010ad1f9b2a18ae4f4cc8aea31f1eb9c0baab2ca6b32c9ac01d1d2022c4ac244bca
+00142bcc4ca6a7a8bab8b9aa45ca3f293036bd1f4f36aaba324d28b9bf45babc3d4c
+001132bbb32b38c0bdc71f9a44b21822a3b0a7ac24c82caf452fca24474399273122
+001536a742bbb82e1fad22a7c8cace1cc23bbbccba3abb3ca89d29b2a9be1cbb3da5
+00129cbaad41cf414124a333423ca7233542a57ca9a2c4c1c1ca3caca02e98a8a9a8
+0016bb9fc51ccfc91a48ce4d9cb02b24cd35a6c69c183ec3a7252836c7b7b12aa8c5
+0013a22bcb2dccd0b9b7b64cc6a2abae98374a1cb71da12319a0b32f4f27ac2b25cd
+00172ac3b2313335a32fbb40b5bdbd30b63835b21933a4a844399b301c433d37b5ba
+0018254232504cbc98203d3233354a18c0b5c49f9caa20189c9f402ccfce9f1a3caf
+001c3c4731c7afc1c3aa23a9a4424acacab94ba09cb2abb34dc4393d3fa0c1cd299d
+0019a7ac243ec99a43b8ada7a1bb50cb26baca27c523b83ad0331f362621203a5042
+001db5a3c741253fa14e2d1e9b9d2f2bad2fc418cd98a54a4446c0213132ca3b2a3a
+001a233e229c982cbf3c4428cf1e3c4d29c8b69c3ec6c519abb63319b021c0b6d019
+001e19b04f312b9a311dbacec73bb3c9a2bdbba43abda1a31d184bc72d4e281f2f47
+001b3d4ac627259e1a21ca47a5b5b7aaadc218cd304cfca0bdb39f9a324fc0bbc09a
+001fbb252f50b89f1c3f4fb2aa502bc2b1439ba9c9c71a1c4fc5ac3a2e2038a23f2c
+0020b79f27bbc32cb3ad2cbcb5ad439b32ca34a6af25459d4fa24b1d98c32cc1ce18
+0024cebfb2ac4ea0211fcfcc28a39da04fb24050a3c97c4e3ea09b373bacb1a2a9b6
+0021b92ed03c1eb82a261a40cfaf3f4f424930b1cb3131239aad29aa199f4631cd31
+00252ab83624cfab992aceb439c2acaf1dcac1421abe4eb1be4cb0bc3ba3a6192dbc
+00221d50a4c5b7a19f3942d0a6d028c2cb2e2d231e4a2d1da91b30aebd4f3f41502c
+002634b9cabf381c2daf99d049213cb2af332c37c6adaf4f32b54e9e9f2824b03eb6
+0023492520383a43b4a9d09da1b924ce2f4c4cc7c618c1a6a4aea848cd2327b0c39e
+002730d02027ccc828b2b21ea124b0341fc62e3d37439a23ac42411c2a199baeb4b0
+0028331930be314599a64fbdcfc6aea8bac1451d1b98cb38183dba9d18b79932283c
+002cac3f34271d43ab483f2c4bc642cea4492e9cc4c4bc1bbf222cb7c633ca99c843
+0029d045aaba1c3b2420a038a04fc49d433fa623c1bfc899bd3118b62aada1b53dc3
+002dbfa9ad36cbb7bc25b83e343ca1b92f4d393c3db24d27ba2ac922359d33a0fcab
+002abdb62c28259b204faca6cd432ca81c50a7bd4dc81c42c5c14f3fc71a37201928
+002e324921252ca5b4ceb8b03941af2e36adb3a0afc84198b627a7c64b2fa0991d9e
+002b3f432bad4b4e20342623cb41bd33a8cf4c2f9fbf48b2ac2e3da149adbfc63522
+002f5018414f2bcaa8c937ba9cc0219dabc7c3ce4f4bbdd0b1a9cbc59ecb24a04430
+003044ae2fbe30b2c0294f2924a53cbdb733ce423e4241a6bd1f283f419b21a3c9d0
+0034c0ae1c4a403c4d31ae9bc6b323c4a0c8bc404e30bbbf211d4fcd9a9b9c4daaa1
+0031a03c319bb7b5b8c99f99b1292b1bb9a5c333cf21be3ca7af211f27ca3db61a1b
+003519a0b4d04f4f343f1fccc81b473e493e50c7ab43ba3f4b31c240c4c1c33ba4a9
+0032b1493f9b40a843349c2133cbbe2d34c818bd2c484bcd3bc2bea74625b8b81f1c
+00363b26353cbd401bb83349b9c69e27ae489bd0292436c49a2e7ccb4a31b69a4338
+003326bca9412a3935bcc6acd03cc01922423e33b8329fae2d2d3ecf39a24d99a69b
+0037c7b2442bb93e46b42e289f9fb21a29981db6442eaaa4ba50aa22b99921263c2c
+003821c42327c736cba9319a1c1a3935223dc13eb0251a1ccca41ca2ab2ab4c8ab9c
+003c4fc6aebec2489aa4303f4ea319cd9e3bc91f2f1dccc03e421db04bb8194042a8
+0039ca471bbf9aab4cccaaac421ca79928b9d0422ec3a1b1af1b3cc0394340363da7
+003d40a01c1db448afc84a3a2428a5353c413ac1c338c8bbbe29203944ce284718c3
+003a3a4a99c14f38229b3b1b324440b5bdce2f4ac9c11940cc2b1a9d1cc7989f9e38
+003e99a64bb89a3418ac35c6cbb8a23f99d0a33dc9b9cd18263fc536aaac1ea1b9b7
+003bb6c0373832b2473e4045c9adb3b939a31fcbb9b6cd2299999d364eb71d20aec8
+003fa6ba9ea0af3fa7c731a29b2a9d34c7b79d29a1a59f47b8af2e24431afc2223aa
+00404a50aea7993dcdc7cb45bfa13fc3bdbcbec81aa698c222ffa9b4b3c746b93e37
+0044bc9bc92123c2419fd0b72e429b294732b7a44c47a71e2f2fae254019c53d46a8
+004144251abd3bc7acb235ad4f9ed03d2b4e32311b9d39bbc537b13e9dbfad29cd41
+00453027cfa5c23c37ae19c9bbc39d2f47423d34a5d09e4f3f3cb739c53fa2c843ae
+00422fc3a327b62a3f3cce29a9c4b89c4144aab828bd489e3dc6bc4f434f18b832b1
+004640c8bf1c31cbab2f9e4823a0a61b461eada8a9bcc7279e40bcbb2c4cc93b4fb1
+00431f4b9d9ea52b9b32cf3ebe2eb0ae3b1dc5312ba6341b4b3dbcad3aceb81fa1ca
+00479cc9c432c7221a9dcf9d4b2b3eabbb24a748991db435a4461ec4291dbf4ab71b
+0048b7cb33b3282e422337c13144492ec79b44982034254d98a2c9b1b030c84c48a5
+004c4d9db725364649cea22925c51dc133bbb4d0ba48b59e23993ea7ae449ba8afcd
+00499f493ab8a7a3c2a4caa6c2fd1ab9989a41a6c439b442a92a3b2cb5b5afa1ada7
+004d40c1c62e3825c02126a8c6bb43b0ab1cb81f3e37a74127a93127a7cb39a2cea3
+004a324fc0474933a1bea029379845bdc020261b3439afc7b5329a2f1c3eb34650d0
+004e482ab6324a2fcec8ba37212f48c9d0389d191f2138352aa5bdc62119bfb1bdc2
+004b34bf4ab01c3bb5a84cbd26cf1ac3391fa0a59ab42ea8c52eb3cc3dc32d1f42a6
+004f29b53bb39fc7a0adadae9fac983a299e3f414cb534a84a2643339bc8a0b041ca
+005022c1cb35c74332c7464f31cc3437a446b735c4c8244340402d2a2acb2d4e1d3e
+0054b5c641c826422ca3cea2c9291dcebd2335c4264ab4a2cc2418a14aaf363db6b8
+0051c2ceb9a61fbacbc1a4bc3f9c3f3bcd3c2019362caa2634231abac6471d182bb4
+00554127bf302b4a3da9ca9dac9d4445b9ccb146c54550af4da9bcafa3baab2441ae
+0052af1cc2ccc3fd31cb21b94b3f274cc0ce2baccd4620cd463a4dccad2f49302ad0
+00561928b61b3f1da149984c4b2536cb4d3a24191e444d2b48a3181bd04fbaa419c6
+0053c4a7261c1a2abe9a4a3821c8a1bf50b3b43a32b0292343a89ca09f314329bdba
+0057c82b3dcbc5b19831bc292e3fbc2e1f183bca1c42b7cba2c65022a89b242e2ea4
+00582c2746224da21ab3b1391e394dcba4be1aceacb29e2324a023ad3da01f4bae31
+005cbc1aa34f50433bb5b5baaf24afcaa8a6b9c02abbb83dca4223bb9bb14db44eb5
+0059a53bb84535cf47c9b5c02d9ebfa6a3d0a3c6af2422babbb345993ec4ad371e98
+005d9ea4ae9a2a1e50b1b6ab38cdce3aa749cf26442dcdb6c044a11942a34e29d03d
+005aa7adbb431eaec7b326ba1dca39982839a63c1acba7cecac82e2c3e439d9a333b
+005eb427d0a04ea119b93333c6b3383736c7233d3c1b4ea5254dc7301837a919ba2e
+005bbc9b4da942c5c1394d9e464b9d2c3cad2e1fcba6b1453cc0b9b235c946fd4ba2
+005f1aa7c3ccc63aa71f32c7c530264a4eb6bd4c2fc3a5ca1fbe1bb73db4c62c3c1d
+0060439ec32823279eb9adadc9b7232a28451ac79d1818adce501d3d453f994d274f
+00647fb135a0ac1d3a1e34b24d471bbf1bb9be352a43222d3723284532cf28314d35
+006130b9b7b31d9b45373e3a27a035c7c6adcf4d4336461bb644adc63431b120aeb4
+0065c39b4ca59ec8502e24272f4cad2faa98a4cf383541a1ac1b2ea83ba52418c73e
+006221c6ca40a8a3a240392bc6504bc8aacc35359a183fa63cb7b2c02e29a19f2ba9
+0066b0bdae3abe2a9d21a12b98aa393ba6219ccd9ba1c1b73e2f334e234c469dbd49
+00632eae4c4b42cea0323b3f35d03ec84d482944b8ab289ca2454bc8c44ab7233e1a
+0067431d365099c5b6b032c31e4636b644b119b3292434b4c632bdb73db14f23b645
+006822c4a24b43a0ac9b354fb61920b1d09cc39a25c41e35b21b33b7b029c2a62f41
+006cadc22326a5a09f2498c2c3c4b02fa41b42a431b5c42619a92f2db9be23a8b542
+00693abf1b2d2bc9a1b050b7b91f25af1cbfa7b231c5b8a442c8271ecda6bfa7ad99
+006d40279e4db6b3b635be4226cffe27b1b0ba2c2a25a12f9d4fa74b4530c021259a
+006ac919b19a2ac8394820be2d2645504d48b5493d2eb146383fb1ceabbc1a254b9b
+006ea9ab2e9c291e3a2f9f44ce263d3cbb3b2c4aadb43e26c11827cb391b3ab899b4
+006bcb202eb52d32a5cea9a72930a2cf3a2e1833509fc6c8c1ca26c524acacc1a6a0
+006faec5b81d24a22548a1cb4eb02bab1dc9ad262c30aec4a4ca4e411faec1c6c04a
+00702ebf3d9a3b321db0cb48994bc9b39aa035a89b39a02b9fcdb1b7339f33b31c50
+007430b3371b31b0baa14b4f2baeaa4dc33cce18a2c81b333f9a284eb32a37434849
+0071c2b33e2b4598c6aaa4d0a2af18299db24c1ca340322826bb273a9bb6ba2ec34a
+0075b3c13d991a2f99a0adc44f9bb829313fb245ab3c9e3db1b6352bb43ba99dac34
+00722c19bc4699cca618bfad4c1ca5b8c64c371dc3a0b5aabba14944b89d993e4833
+0076ad1824313028bdcdb7aebb3ca140fd1fcd4b304a3a4ec3a941a53e31a5a6b748
+007350d0bdab361a354c48a33b4cbf4d24434150ce3ea8422a4db3cfd023243b4199
+0077c5b92698441fc1b81e2fb61bcc9b30c1cec2b8c12933a9a8a61ec59c9ccf45b9
+00783f4236ab33ce309c344a3b379848279e49a6bf372dac392b4d4bc2c24c3ab5b2
+007ccea99f1f9b98c49aa93b2b37c2c81da61fbe4f40a69e342ec44050a2a6a3c13b
+0079b81c1bc5431b23a7c14c4c2b19af2fbba5304f3f48b7cc332c2b4f999e9f36ac
+007d3e2dc5b6a022b3b3343f26cbb42b9923be98cdabc950b6bcc73732c7bf3fd0c1
+007a2ca5b0cd1b364e3bb7afa829a29d24a2a53c334bcfbeb043abadbac4ad2ca1a9
+007e28c338b937202726b5b0b8ae31b240a7cb3a44c4bea01c25c14b351930c9c4a0
+007b9aaeb61d4d422f1c2b26ad9d209d32b041c4c0d0471ebb2448243c34a92e2131
+007fb63846a8a5c7d01ccfaa46cb25303ba82039a745a13b7dc4c899aa49b4b03733
+00801ca2b149457c3bc149b32b4ab126a5461b2b2d184e20b9cfae2fb51bc9471a38
+0084264e9832a1a04c9942b0bf4abaa83b1faa19993f1aaca2c64340bb2a373b4642
+0081c44e37b634a5262628bfb94f44a82d2cc6bccbb71f41ccb9a924463921aecfad
+00859944bebf24c24929c93ba8c29819a6c6ba4e4625aecbb227351c404b3bb6aeb9
+0082c699a34bb1991d311e334db53ba924a2b5a4aa23304d3e4b31b63f41bacaa2bb
+00863a1cbca2cc9aca981aaf452e2f284c2f29a83b192c4099b91c1d1ea42b4c4dc9
+0083981b3ed09c484aac991c3a2ba3c32dab98b83a30c3b62db4a8aa24a9bb27a8b0
+0087c648ac4aa54f2d9a26b32144a5c429a698aaa7a99c4529a322cb34c47c3234c7
+00889fb14244cf469e2719bfb8464caaa9b0a99fbeae46c4c8b6b64144c2c1b6359a
+008ca5a89a472632cf1ab7cdce4a419f342f34439f3b2f9cc72b263c4cc54bceaa31
+0089209b3031c23d9a9a98a59cbab89cce2da24a367c40192ec94ad05021a242a22d
+008d1a2bc94b382b442e432db29ebb34a0c83f23c1b69ebb20abc8bdbd493ec92ab5
+008a18181d3520b6c2cf1b9fbe9a2bc5291c49b4d0aac69c3632aa1cbe444f244ec3
+008ead232ec6a07c9e1f4d1ac4b52522c021c7c8b119a74f4e442cbe1b99d0cf4438
+008b9d47c9c3af4843509a2faa1c481f1fbb3ca3aa50a0ab48a2be2bc327b3c349b8
+008f422121ce9920254eb74c2ac146a736b7b42daa312d3f33c29e444dc2aebf4c1e
+0090bbcda64e38b13e34ad9cbd46a8bd32cfc145a61ad01c3431a850b34449b84baa
+0094c9b82ca921a149a9c65099a43232adcec9472fbf1abb25c1c648c9422a33a121
+00919f4ac6be41c3b323b418aeafbb3038a9cb1dc7ccad2dcfba2a3aa03d3daa9a46
+0095a6bec9cac7ce27c81c254ca5b5abb32cb7b9ceb4b22a7c46aa19bd48a3bc9ea8
+0092c741c72b46b927a72e50c0297cb3bb9c2da4ca3e4ea8492b2999bc45bbba36ba
+0096a0b3c6c4cbc63dc94eb744b6cacd9b18b5b59d3b2831a340b7989bc9a9afbecc
+0093311cbea59b1c20372e50a1461a312cb139b1c93348c19a2a29a9c2a318b834c7
+00974f2f23a7a31cb34833a9a2cfbbc922b22abbbe1e2d26302a1c213ca1bf373c9c
+0098b6224ca6a79bb49c3798464724ca1ca648baa39ba8181da030a7cac4cf35ad1c
+009c3b234bc8c0194ca8a0a63537be7cb025cc48d0cf1d9ac32f463ba746b5b34a9a
+00999b29a5ce9bc6303b1d993142c5b642c12a1a3937232dcdababa422b6434acdac
+009d2722a99ecebc3b24b8c619d0c842334d4da7a6b8bb4b28b3b9344f3a38adcbc4
+009aa52427b6ca50a2339bc1993423b39a2ab6cda5a945c5c2ca33c6269eaca9af42
+009ea24e2f3e28a998a21ec8cfa12231cf2640cfc8a33218ad4ea91badc1ae24ab42
+009b4e5047434b3cb934cda4a120d07c2225c9c11c34b826bdb420cca7b9a9bdadc7
+009fb3b0b7adc3bb38bbc9aab3a6ae31a9289fa7c5201d99a444b9b84f46c1cda3b4
+00a02f48444dcf29cb1bc6b83c413ab5ca433a3518fc37c8341948c7b6471c2334ca
+00a41f37a7adc8c031b9bf4bae2dc33927233fcf3a44cdcaa11ea2c246c4b84b9eb8
+00a1ca42b7a221bfaa9cc5c7a8432f1939b93f181bcc242fb846baa2c2404e2fbfa6
+00a5b1b222c92bc81d38ad9cb9bba43abdbabf9ba73921ba44b6cdb0183fb3ae483d
+00a2b1a84e352bcb2c361d9ac8b4babf1ea84e25ccae233c289f3aaea919c89c3a19
+00a6a4a4279b9a47ae26d0b733483e341a2f351fa7b03c2c1ebfad373f32b6b81a9b
+00a33aac22a5c4cd1ba9999ca7ad5099201f1bcd3539241f489ec4aabd182143484a
+00a74dd0ca253c9924a0bc3ccf4731acfc2cb844beb73bb9ae4db21bb540cca7c0b2
+00a89a21c3a09fcfc93f4d4c4d4d49aa2c2c48234bc39a2a309e4d2418b73e3927ae
+00accd232b21501ebebcb7c4252037cd44a74132c934b02f462644c23237a13f4a3c
+00a99cce9afcc0ba3ac2a7422db3a8cc9dc42ba51a1f3e2f4027afccbd2dba34391d
+00ad3a30c1cbcbb12b1fbc4d42a53e33c5d01c46cbb8483829369cab9cb238cc21ab
+00aa9eab2018221c2626c619baa332a9bb9fa11bc94d20a1bead44b0272d4030caa7
+00aeb19db331fc26bdb4382acc3a349b3cb3b5a9c1af44a0213f50b63f21322aa9c9
+00abbb3650ce46223fc0451a9fa1ac37a342b9b44bd020b89d1c3f353646a7a8409e
+00afa524a4ae4543cb2ec3cbc7494d4fc0359e9e9b26bb409f28b4aba7c61940c7a6
+00b0a22ac2bf2fc6479b18b6b728bac13fc7b341c5269f2d35caa44a999f232fab47
+00b429b39a1ab82cbbabbe4334284c2ebf4ac039c6441d2a33a3c730c8cda83ea24a
+00b1a541b2bac3aaaea837b53e2118c922ceaea9c8999e3d2637a13727993728ba2e
+00b5adbc44ce38b7443caa451ec61eb5b927af25bab7312db0fc38adc6ce4b24bbbd
+00b2b39cd0fc9a2837243b30a51ad0b048bc1facb1a1242f9e2cba25b91d263132cf
+00b6453bb6bd474018aac8a32330392634b9199cc72ab9c0ad493dd0c1469f363ac2
+00b34fc12f3cc5239fbe29b7d0191fc537189b43b34bc21d3944c6cf9d45bf41bbb3
+00b749d0a71d30ae25becbcf2db6a5c5c843ada9243fbf2e2cacae1eb44d4eb6c7a5
+00b8b99dbb30b6b42598cc4f2e18394120ca4b29c848b9b4c644a747c4a5313da026
+00bc28232cb9fcc92eb6a8c53934c09eaaa1265021262399a632254bc0a2b6ba4c50
+00b9491a4b1a9aa9c34426caa233cfcabfa1cdbcb820aeaebeb8259faa4bb948ab3a
+00bd42b43a43acb8b7c536431f1833cb38bf20b8b0cdb03720a2304829424f21c424
+00baa1a19ea145ca2ba21dbec93e2e30a4aa283122b4c0a8bb454c30ada31d35bec9
+00be344bcf4dc599a6191ec0b21848d0a82c31cd4ebabac922ac19ca372939b2cac6
+00bbb6af37a7502db0b2ab1bc5cac95040fccc33323f193119b8a4cc48c249263ecf
+00bfae3ba8a5d09e2a4aa1483eb2432d1d2d423241aa3ccbcd3d98a8b8ce1fba9c98
+00c0373519b0ccb13741c3321bcf3aa9989a364499232f409c7c262bb920c520a935
+00c4adcf1947b899b33bb71fb43f4d4e419d2cc09a181d9b2549cb4d5042c7183347
+00c11f3ec0a3b12d463933cfc89bcc3e3da0a5b4a51eccbf294d4a44182bbe28accd
+00c5203899bc2dcf2038cf23ad3dacc426ac7fa5aa331ec2c01f432ebacfcab8bfc9
+00c24f9e50379d9cb01a2caba12546bcbeb22ca6a7c84f194caeb52d993dbe224aa7
+00c62d98aead252b9846adc1a3a52942c0adcb2735bb99cdcd9aaf2b462da4a235a0
+00c333ca3da0c644343e1ca81f5098a54bd037ce30ccbebace50cf29499941b53d23
+00c7c9aa9b502f3b3eacbf9cb62146be1ca850be3a1c3a1fccadb820471fb6a3be34
+00c82cc229bcb7baaa1bcd47b7ac2cc33f209b282e21aab69cb649d04e9bbe19a23e
+00ccc6a8c1cd9898b3ac3734a1a9b519afbc9dcdb64541c91dba479d2424b937b498
+00c9ccb81828b2c27cb5c34acd4f4428b23ccd4cbd38c2add02c99bf1b274daa413d
+00cd34a01cb0ab2fadccc8a6492bb147ab25b5ae21cf981f9c2d4719b93719294e22
+00caa22730b6b9beacc33e9cb24f4c409fb2afbeaf9ca743c2c224b9d0b73eae26bb
+00cea3b818352420322dc828b6ce2aa343c3a044299a257f42c838a5344ebd37a11b
+00cb3818bc29992fc1cb50b9cab4c9bac4c4c41e3225c89e2fa444c1254b9b50ae3e
+00cf4526434ec29b2ec2a09d50bd2b1b3cc4a91e2a4d4f2a4098ada23d2b39cb2f3b
+00d024ac981a9e36a72ca82737ba991ebe40474fcbb0a7c44a2aa7ac3b3136a4ab35
+00d4c84bd09a993545ca2cd0c6b3a9b0b4c29fc243a49fa6c14b3531c22e9b22b329
+00d1a7c625c83798363b98214dcd37983b9c9ec94ebe9845bbce4bbab33d3cc030a6
+00d5b2c5314ba5359f4c384dc74aa3c6364ad0182e4446bdbb3540264430a91a2bb5
+00d249caacae3029424247504447bdc83a28191f1eb7211bbaa77c3cb6b631caa43e
+00d69ab342aa3e40be4ca5aec34a4d33ceac443b2d2238a624b9d0a929b6291ab1a5
+00d3bb4d32a81dba29afc83e21b0c54ab8cc37303bc147a7c33f9d49413f35aba8a9
+00d7ab261924cf31183298aabacf41accc3da25036be4525999d242f28c64b9c4a7f
+00d82fca7fbac837beaca93cadad9a1d3f2c46c1449ab9a1184d1b99a7ad39a19ecf
+00dcafcea7aa47ad2ebd509bc34cb82d3d3340a8cccbbc2b37bbb22e4129a432c450
+00d9321bba2d3634ca21bc9a43a9a2c29ea1ac24a245c24734499c2fbbb899bcc134
+00dd47adcf4c38bdc1311fb540219f3ace38c54f4ea6ba2c3326c43b9829a19c1d4b
+00dac719b7441a3ea1a8cac1a39b3bc24d34cf411849224d9dcd9cb0a447a9ac3519
+00deb2cf324fc69c3135c72daea249469eb0adbd20afb427c0cd409d3ca2cfae9ca3
+00db2d4c9f4ab6a57c3e32b4c59aa2439d472ac718b298183418b821259fc818b525
+00df2919bb24263f3f4ba0c32db034b21bb63aba9e3d39abb0ae43b22b3bce1baa31
+00e034ac1cb639af2ba7bc4a201fb7ba4d9aa826aea4483cc0a61a42abbb2c20ca9c
+00e49b4036a1bbbccfa518b7b8981ca426c5b2c61fa0443048441ab31fa7b01abec2
+00e14bbd304a43bbc11f339a309dc5c62340c24a40c74d1e4cb528c4a8ce3bbe2f1c
+00e52f2d4b25b2bc4ebabb4ea0a43aa9382b433db74b3938a84cb2341abbb5404b25
+00e23dc3becf2ecaa3beaeb13a38ac2b335022a53cc21eb59aa5a52accbfb0adae4f
+00e6209cb549b8bec821ab1e3e373e32be2c1c4232cc264c28c819a2a7c2241e99a6
+00e39ea74f9c35232e3a4b9f3c9f3dc7ae211939a024c2acc52cad2a9b2830a9bd42
+00e71d4b492743489fce38402fc4b9b3a74f23ab9dbe9836cbab2135429e9c332ab8
+00e81c25b6b4479bc4c8b0b922231dc8183e9fa5a74e29a63d9fcfb22337acaa409d
+00eccbc6aba426249cc6b020cabc261fcac69bc2c9b0501ca748c018c34e9ecacc2d
+00e91bcc3e42c3b6cfa0b32dc3413aa531433b283fbeaa3f429824aac039ba23ad2e
+00ed3dc69a34bac8a72e1c42bfca28a92da537a82daeba1a2d3b3cc0c733ad38b618
+00eac41941202b3abecc19b6af3825b5a737be26189c469e1f2ec6aab0374b2c1d21
+00ee21b6b2b13d20cea53723a3a3ca2dc2354d4a9d263dc636bb4d413f25c21a22c7
+00ebce9941a2a63e1ea320a9c0c026232e3dac1fbb22c4bbbfc52ab236ad19b6c21b
+00efc9a426caca9ad0b2be1c1fbf2ba425b11fc2b91c46402a9c32c24637cbb136b8
+00f0c4324b389f3cbdb14dbd24a027b74d1f21bac83fb5af99999f2ace2dacce4832
+00f44a491fa4ca4f1bcf9d3fb832b626c824ba489b2c32182238beca1f322325c030
+00f139ad323846c22819c8461e441a9ac59e4b4fd0b528329ca4baaed0cd50b133cd
+00f5249fc83928b4a73abd182b3b3d1c38c143b521343e36ca4d2e9fc027c73d9fb8
+00f2a2461f9c489c2d2b429aafb6b84043b54c40c31d38ca2a25c8394e463eb8489d
+00f698bd18bd4dc99e412aaa3824a721b51b9a1abf20484d1b2228a1379c4bca4cb9
+00f3ceb7402e4cb333a1accc45a8c944ba23472dba3c249c453fcba6a9c91d184540
+00f7ca3c35a7bdc7b74bc81ace27b51e48c79e33d0c32ac59c991c1f3ba034a636b3
+00f8beb4c03cc3acbe23a9aeb6c52999bcc7b11f3b313c243e37cac42f1e461eabb4
+00fc3c3aca26c31fc6a4b84bcf43b919c2329fb8af4d319d2f48ba439d3144503849
+00f99837bb3acfc4acbbc8a729a33d35ac212f30cb41a0294e36464530469b2a20ae
+00fd193b50c83646a943ca219ca7504f5034322c4d99ce2b46cdb7acbbc1a948a09f
+00fa341934c11ac2b9394d31b729a2b22f201e4ea4462dcd3f274ac6313da7adc81c
+00fec2b0c7cdba1bc5d046afcdb0bd9f194624c2a9bf2544cc399a32bc1fa738bc47
+00fb26b6a62125402d19cba43e41b5b6a92d4d1c4a2aa932b130bb339ab12cc4cf27
+00ffcc4cb01f4439cc2fac2a2f19a3a73ea6b62134a7c7b0ba343b424e1ac8474b34
diff -ru a/tests/cases/flags/jobs.hex b/tests/cases/flags/jobs.hex
--- a/tests/cases/flags/jobs.hex
+++ b/tests/cases/flags/jobs.hex
@@ -0,0 +1,6 @@
+0408010200000000000000100000002000000030000000010000001100000021000000310000000000000000000000000000000000000000000000000000000000000000
+0608010200000002000000120000002200000032000000030000001300000023000000330000000000000000000000000000000000000000000000000000000000000000
+0404020200000004000000050000001400000015000000240000002500000034000000350000000000000000000000000000000000000000000000000000000000000000
+0602020400000007000000170000002700000037000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
+0404010200000006000000160000002600000036000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
+0602020200000004000000140000002400000035000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
diff -ru a/tests/cases/flags/results.hex b/tests/cases/flags/results.hex
--- a/tests/cases/flags/results.hex
+++ b/tests/cases/flags/results.hex
@@ -0,0 +1,60 @@
+042facc80c2faddb6c36f3f8cc2497870c26949c8c2f847bec2e6d0907f800000
+043736b7d41d43e84c3083a8ec2ac6d94c380b716c36c858ec2918fa07f800000
+0c3059a24429d1889c2de88c8c2c4f42e42d79a4241d4bbf8ff800000c3cd6ee9
+0c252bc50c2016a20c1cd78103f4c5b804384583cc1c82c30ff800000c23735f0
+0c11c8f10c31a8105c2b45d06429577e0c2d684567f800000bff2c580404fe920
+0419dda7cc3221530c352514043020d8ec21dd5f07f80000041919128c24e7a3c
+043125d6b437655dbc24b7a9a41cb4d00ff800000c1cf16b8432a633a41ba0118
+04374f05242cca1cc41efc2c042e23080ff800000c3599cf4c316e908c334e55e
+0c272573c42bc5e6ec2b15c4b7f800000c312bb1f42970d9a3fdde70042eed35c
+0c16f484042558b804353cd267f800000c31d9f3a4305f58cc21b74ac4231517a
+04161f630c14089c0ff800000c22286244206305442350318c2a6e6ca4181c4f8
+0426563c042503a16ff800000c1a7b64cc29b8692c210ef3cc1d6c760c260630c
+04385449e7f80000042ae977c409ad2e0c21b92973fceb800c2563b6e42a17b94
+0403664907f80000042f471da424890fcc12b8ee041f3a9dcc2ff1a1f41f190b2
+0ff800000c2094b60c1aab6b8c249dbb0c313a000430b7e90c2a4d87dc23a0226
+1ff800000c1f621dec1d2965042e3d836c27feb6e42faabf742c4e068c337bf2d
+04373ea90c25cd932c34bf2cbc1f152f4c2fd412fc0e60e7043ba482b7fc00000
+0c34a93f042477510c2e48decc3240568c31d591cc2d2c81042c6db387fc00000
+0c1cc037cc2b4a69cc3c4f60cc32c681f40f069d0440037217fc0000043680998
+0c30adc0443813a20c32ec5c041ad5130c2ad433a4325329c7fc0000043a37b0e
+042bd78f0c1bc2ed6c3207104c2788790c25783847fc00000c27e3eb0c3bbd10e
+0c3dba5d844c0c05443a5ec18c3fefb6443db2ba87fc00000c38ef9a6c3a99458
+042e6f9a8412e03d042a8b2acc3247b987fc00000c40c1f4ac371f11cbf465b40
+0c30301f6c33a468cc40a566e419a77447fc00000c3b6dac4c27db1083f736640
+0410cb70043afce58c4353e687fc0000043e9f60341a581c8438b4f76c401a614
+0c26ef9b4c3db9480c459291c7fc0000043dda21fc3a1cb6a44292e56c1b0d880
+0c3928fa4bfff4f807fc00000409d867ec42dc67943e9cd22c3b2848cc3718d90
+04286b2b2c39fca027fc00000c20215b8c2dea168c3ca695ec36b05aa42ffbc3e
+0c2acbdca7fc00000428ced3a42666512c2b251e0c25b5434409dd0c4c292ba39
+0c3ae6db57fc00000c23e524a440776f14353f5c0c35b8b14c36e6f44442223f0
+07fc00000c23d6e6dc3166411c33a1a784199e3b0c374ea5243508bacc373e9b8
+17fc00000c37182dac333e719c260d1544341d10042dbf028436f22acc3c7c568
+07fc000004328ef85c1f03768438eaac4c2733c244340eb5ebfa7da807fc00000
+07fc000004307bb5e42b21be8434d64ddc20296ec42e1cff843b118187fc00000
+04358aac07fc00000c39ffa71c2f0ce8443248f08c23062b47fc00000c1743ba0
+0c1ef3aa87fc00000431720b0c31a3e884316cd31401fbe807fc00000426853b8
+0c2a2726ac296543e7fc00000c0d7c1b04381f55e7fc00000c33ea4274186b94e
+0c1d33620c2af39ac7fc00000c2cb06a8c22451b67fc00000c2082db342ddf9e4
+0c3252b4e429c339a429450817fc000007fc00000c220e722c2a4f9cc41f87e00
+1c336c890436d4f2e426216ee7fc000007fc00000c249ee70c2ba306b41e03238
+0c2edf1c242392a92424a5c84c232f89741c981d64201c50dc32f3e32c10fcd08
+0c41317713feb10804253ed0044053172c30c9faa42bcebd34403dd6442ba442f
+0c3dd3ae2c3466c30c248525844030ff6c3cae81cc2c5534843a75bf043d0957a
+0c3fabbfec28ad4d743e63628c348706241db708c4418e168420aa7744344c23b
+0c47d9f1cc43a5f94c4618c8a4464a05ac3845731440ee628c4c943e7c42ad9a8
+0c25158c2c4543794419f65e0c40a5fbfc3ae872dc24a9e1343209d05c3d04cae
+0c1df100c438984744423ee57422030a843a18d814498d936c4a3dd62c405ac95
+1c3924d7c4280a36243b6bcca432133db43404eb6c39347d14481f07241cadd68
+0c1b26c0cc2e211d47fc0000041655f00c361477642a8c478c2adfa247f800000
+0c1c67808c12af4e07fc00000422d8e18c325708f433c5806c2139d027f800000
+042e9c2767fc00000422f735041716ee04239c4b0c33838fc7f8000004305292a
+04371d96c7fc00000426e3640c31439f1c2a4bea0c1628c907f800000c31fec7c
+07fc0000042c34a38c0dc2f40c237f09cc220a9207f800000c34f1c58434189ee
+07fc000004340334943352454c28e3cf6c1ca75607f800000c26ef04c417bfbb0
+04121b498c2e81c6442c99de24263dfd87f800000c2813f9042c1ff1c7fc00000
+14111a0d04276efc8c297e9e6429a96c47f800000435607bac19e60407fc00000
+07f8000007f8000004218d3e4c3556fec434a619c440c9f8b7f8000007f800000
+07f8000007f800000c3556770c3945afe43d31f5c43ef7d927f8000007f800000
+0c2eb9df8c36b672a7f800000ff800000ff8000007f800000c45cbdde44364d6c
+142f0fc1643944c177f800000ff800000ff8000007f800000c4847662c46526df
diff -ru a/tests/cases/flags/sizes.hex b/tests/cases/flags/sizes.hex
--- a/tests/cases/flags/sizes.hex
+++ b/tests/cases/flags/sizes.hex
@@ -0,0 +1,4 @@
+00000100
+00000006
+00000050
+0000003c
diff -ru a/tests/cases/flags/vectors.hex b/tests/cases/flags/vectors.hex
--- a/tests/cases/flags/vectors.hex
+++ b/tests/cases/flags/vectors.hex
@@ -0,0 +1,80 @@
+3b201f311c183d29344b4947451e3b30281c2d22452a4d322f2923504e37431c
+3d49393f1d293946433750234a50281d3124242e232e2741494d203c2a41421f
+3129363a4c4941373f20504d49442c452f2f314b434a2a3c2248324734274624
+39321f372f2918344f33434b2c423f4f1b1c3040223233461e46483838381e20
+34371d47282d423042203f43252a411f2a3e3c1b344331272f3a2b1829342c49
+48203e27441f243549422f3b4f392722341d32311f341c422330194f2d40282e
+21294d39223e4c21182823454a233834252f1e323529271c1d1829433c231d34
+372946393d30253d2834463420192b413733311e4b4d4c2122364e404d294034
+24301d1943362d282227444021451c283244192e1e3f4b20344f4c4930452b32
+4e3b202c202f2e1c3e3432343d19221c234c2944502c2146424d50432e29381e
+3e322a261e334c2a3c1f2e2b43211e212e3643444047374e382d36312f36463e
+38381f42381a2b2a4a4f4d33403f343f332623382030393d4120481c4a1e474b
+44494b1e283c2328461824182b4b3a3331243c184f4d225036312d2f261f3f2d
+34382e36211c284c3d3a181c4141423c26204120401d4f1d1b2f1f1b37311d2a
+3f3b4c4c4745193c331e221d2018261e37411d314b4a261a314c1d1a1a3d1940
+433d1b47412e502c3723412a50381f18364c1a3a23353b4430322e411d4a4341
+223c413e2b4425293d294b1840231d424b393d42193425292e34253920481c19
+2a21182d3321472f48292b2449311e4d283a3c46182a4520282229221a314031
+263b42184d34451f3f36483f1a4b384e3738371f4e391c40292f1c204d4c4b47
+322422232d2c201f1a3c3f3850222046313f3f411c3228231e2c284d211f213b
+3d1f4f491b1a442940312f463b2819451824482024412b4b4921343c2a414a47
+3d3c3f5049233d232e4c2a503f224d443e3c2f2d44284b1e3a3f184e2b443921
+444b282c363c472150201e4723314a44391f47202e4b4c1d263a264f34193025
+4d212b431d1a453e1a1f264a282228464d18344a303244214d42363d3a1e194b
+212a263d281c2e341d342f4141383f461a4d26422743503c4d4c3b4b451d5049
+182c3e27263636231f3e3c2a282b274d2350292e384749483c244c4a1e27421e
+32263241273f314a1f202d372821471e42391a4a2c422d50202c3c233b184a41
+1f18381f301c451d3545421f3d1b2c33322e23193325221d404d4a2327444535
+223f2d401b45243c362c411c3d1928253841192731275042303146321c383431
+4b46272c284b184e274b382049281827303e3c46483a332530264b35182c374d
+1d2e2731414d412d431e45223f4e1e29343335464b29182e383e23181f3d3129
+2d1d442d394e4b313b3149323e232a474c19212049241b4b221c1f332f1a2e45
+2f4f3048322f382d314a334b2331361b28344a21214f42242640191918274a29
+3345441932403f2f1c4936504e314f4448502d1e1a312242241e362727373525
+4a1d3b323a493231241a2342283e2d393131323428204d3c3d3d4a3d1b304f47
+292a4941214f50183a2d201b3e24331c47281e261c303b4c1a294d3c482e2d40
+383e35204b483f1a211f2c372b33214a4e2348194f1d23332d261d192618454b
+1a4a1d474b1b4f3e3d25251f2b35492843261d36313b25212831443c3f3a2d23
+301f341a3b1a2a3c343924182a4f4b4e27221d273d383f28351c224b4d441d3c
+184c3f382f3f201d1c424f2f31392e2b3c2f3e3c4c253021301a3e26431b3d46
+373f19204123392e4a391d22424633482b231f4b2122401d354738442638473d
+2e2a3244424546381d38451b43202b3a1c3a253b402c1d4c2d474b462d4e4f3d
+4e2f3a4f272a271e3a4b3d431f2c4144373927501d27321d40321d383718303f
+2126412b2447191c3a504346291f1f263349321f401e3e50363c224e44433d25
+3b4d202a1c3c1a3933333b413046194844434749293e37452f243538243c4536
+462822453b4a4331451b1e27412d2f192b2c2637464b30504633341d254f2b38
+434c33224a4839223b401f492f24221b3735272620272b1c462422192f443f3c
+3d3526334a4f464f28392b443f1d2d2d362150281b3124472b50211828183646
+1d3e3835393b2432331d4c3a50393818184019293c1b3d244a4028194c1b403e
+1a202732501e3026332a32332f21231c3d3e2e44201e4f224e4229212d461d43
+2f201f3a3f1f2628391b1a4637414d222b3c1d304e43504733234a4f42312f3a
+4e3f36353a1a4a33313f191f4119381b4c383839441c40201b381c491e3a464d
+264935441a3d33314e4c4224481945463b454d2b262722402431204f254e3d30
+3b231c424d3b273b1e3d36182c412048402e4a1f1b292b2038383a4e3e3f2b21
+1d2334272c401d36341f4e484a4b201d194d503e4d231f1b363c1b483e251b50
+301e394750272a1842301c182d402c1a432b21334424392f233a2241413a2b47
+3d3131191e502b1b22492a342f3f402134404c4e4746271d432e4f462225224b
+1e444a351845232f1a361a454d3c3433234932331f291a334c49421a354d243d
+3b2c21494b352133393a452d231a4840451a36281f2f3048382a4f3a22314420
+311a4634463a2f444444493c27301c1b4b43412a203549323c303c3548302d2f
+2341434e292c383f2b35341c3b21273f213b3730503c3d2a3e262b4e2f392128
+4630252930462628213a4f1c412c4641232d25202e1d394a2237413d3a332b40
+1b41493b244f40184c4d3f3f2e1c212227324e184a213e1a463b421941453e2b
+3d2226403a31232a252b2e1d4a201d4c1d211c3829504e3f323b1e2c1f472546
+28482535201e3e2c1c4e3b332330361e1c4f3741354046494333424d30222e20
+3f3847202a1d474541264c27261a463e22463047291d3b27311940191d353e2e
+394c21301e223a213d29272c1b2a372b34221e413a37441a49254c1a231a471b
+45251a1e3f321f1826284a1f252f251b48481a1d404a45432c4a2b3446182d43
+44352e373741354f2c1c2e21283041494d3e1830463750501d312e2f1a262c1f
+1e2319372e47454c192335484624262a231a284d20283b19313a32294622191f
+181b481e211e2a32432e1b22464625432e4c2d4f2c3d424e373e2930191f3543
+342832461e1d482c432a20193a274a1e1d29193a2a483b2b3d4a3250323a2823
+3f471e4b25502d4c314350253e4123304c2e334236394d303d2450261a21241d
+46402e34474f42401a392c462a3f31444c421f3830342d472e302d321e43451b
+4a311b242c50413f4f4c4236414c284b1e2148422d463f1941274c4c323b281d
+4043192b30301e1e323d2a18464d282a50432f3b2f254045394f1d191b4d4934
+25292a422b462e1c422e4b404f2a381e273d4d4e263f1e3d362f38262e4f4d43
+40241d2a30364d352d251f25223c36501c4a49493e3837491c2f50353b182830
+183b2a4a2d2c2b3c4b4e354a423542463834301e434b3d394d241c3d50482b2e
+454f361940252b393331493f4f462235302f211e4f3e27341e1e4d2d3027481f
