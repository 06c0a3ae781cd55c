diff -ru a/model/cca_model.py b/model/cca_model.py
--- a/model/cca_model.py	2026-12-22 23:01:20.610015279 +0000
+++ b/model/cca_model.py	2026-12-22 23:01:25.848795028 +0000
@@ -269,7 +269,10 @@
     chain_metrics holds one channelizer() result per chain, all with the same
     frame count. configurations is a list of (frame, Configuration): each one
     applies from the boundary before that frame on, and words start at the
-    first of them.
+    first of them. Every entry is a new configuration, even with the values
+    of the one before, so its first frame takes no packet-detect hangover.
+    The detector's dropped cycles are not modelled, because the aligner never
+    lets the channelizers' strobes differ.
     """
     frames = min(metrics["power"].shape[0] for metrics in chain_metrics)
     chains = [by_subchannel(metrics) for metrics in chain_metrics]
@@ -277,14 +280,17 @@
 
     completed_energy = np.zeros(BRANCHES, dtype=np.int64)
     idle = np.zeros(BRANCHES, dtype=np.int64)
+    hangover = np.zeros(BRANCHES, dtype=bool)
     configuration = None
     next_configuration = 0
     words = []
 
     for m in range(frames):
+        fresh = False
         while next_configuration < len(schedule) and schedule[next_configuration][0] <= m:
             configuration = schedule[next_configuration][1]
             next_configuration += 1
+            fresh = True
         if configuration is None:
             continue
 
@@ -303,8 +309,12 @@
         # packet and energy detect
         magnitude = corr_re * corr_re + corr_im * corr_im
         assert magnitude.max() < 1 << 42 and power.max() < 1 << SUM_BITS
-        pd = (power > configuration.power_floor) & (magnitude * (1 << 18) >= configuration.pd_threshold * power * power)
+        detected = (power > configuration.power_floor) & (magnitude * (1 << 18) >= configuration.pd_threshold * power * power)
         ed = (energy >= configuration.ed_threshold) | (completed_energy >= configuration.ed_threshold)
+
+        # hangover of one frame, none into a new configuration
+        pd = detected | (hangover & (not fresh))
+        hangover = detected
         busy = pd | ed
 
         # idle timers and completed energy
@@ -312,7 +322,9 @@
         if m % ENERGY_FRAMES == ENERGY_FRAMES - 1:
             completed_energy = energy.copy()
 
+        # the primary is never punctured
         puncture = busy | (idle < configuration.pifs_frames)
+        puncture[configuration.primary] = False
         words.append((m, cca_word(mask_of(pd), mask_of(ed), mask_of(puncture),
                                   primary_busy(list(busy), configuration.primary))))
     return words
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 23:01:20.610159931 +0000
+++ b/model/test_model.py	2026-12-22 23:01:48.537301226 +0000
@@ -218,8 +218,8 @@
     words = dict(model.detector([busy_chain] + [quiet_chain] * 3, [(0, threshold), (50, masked)]))
     assert model.word_fields(words[49])["pd"] == 0xFFFF
     assert model.word_fields(words[50])["pd"] == 0
-    assert model.word_fields(words[50])["puncture"] == 0xFFFF
-    assert model.word_fields(words[51])["puncture"] == 0xFFFF
+    assert model.word_fields(words[50])["puncture"] == 0xFFFE
+    assert model.word_fields(words[51])["puncture"] == 0xFFFE
     assert model.word_fields(words[52])["puncture"] == 0
 
     # primary groups
@@ -231,6 +231,98 @@
     assert model.primary_busy(busy, 12) == 0b1000
 
 
+# PACKET-DETECT HANGOVER
+# Subchannel 3 of chain 0 correlates in every frame but the dips. PIFS is 0
+# and energy detect is out of reach, so busy and the bitmap follow pd alone.
+DIP_SUBCHANNEL = 3
+
+
+def dip_chains(frames, dips):
+    chain = flat_metrics(frames)
+    slot = model.SUBCHANNEL_OF_SLOT.index(DIP_SUBCHANNEL)
+    chain["power"][:, slot] = 1000
+    chain["corr_re"][:, slot] = 500
+    for m in dips:
+        chain["corr_re"][m, slot] = 100
+    return [chain] + [flat_metrics(frames)] * 3
+
+
+def dip_configuration(**fields):
+    settings = dict(pd_threshold=THRESHOLD_095, power_floor=100, ed_threshold=(1 << 22) - 1, pifs_frames=0, primary=0)
+    settings.update(fields)
+    return model.Configuration(**settings)
+
+
+def subchannel_bits(words, name, subchannel=DIP_SUBCHANNEL):
+    return [model.word_fields(word)[name] >> subchannel & 1 for _, word in words]
+
+
+def test_one_frame_dip_reads_busy():
+    words = model.detector(dip_chains(40, [20]), [(0, dip_configuration(primary=DIP_SUBCHANNEL))])
+    assert subchannel_bits(words, "pd") == [1] * 40
+    assert all(model.word_fields(word)["primary20"] == 1 for _, word in words)
+
+    # the bitmap bit of another primary follows the same busy
+    words = model.detector(dip_chains(40, [20]), [(0, dip_configuration())])
+    assert subchannel_bits(words, "puncture") == [1] * 40
+    assert all(model.word_fields(word)["primary40"] == 0 and model.word_fields(word)["primary80"] == 1
+               for _, word in words)
+
+
+def test_two_frame_dip_reads_idle_in_the_second():
+    words = model.detector(dip_chains(40, [20, 21]), [(0, dip_configuration())])
+    expected = [1] * 40
+    expected[21] = 0
+    assert subchannel_bits(words, "pd") == expected
+    assert subchannel_bits(words, "puncture") == expected
+
+
+def test_idle_timer_starts_after_the_hangover_frame():
+    chains = dip_chains(40, range(20, 40))
+    words = model.detector(chains, [(0, dip_configuration(pifs_frames=3))])
+    assert subchannel_bits(words, "pd")[18:23] == [1, 1, 1, 0, 0]
+    assert subchannel_bits(words, "puncture")[18:26] == [1, 1, 1, 1, 1, 0, 0, 0]
+
+
+# The first frame of a configuration takes no hangover, even when the
+# configuration repeats the values before it.
+def test_new_configuration_drops_the_hangover():
+    settings = dip_configuration()
+    chains = dip_chains(40, [20])
+    words = model.detector(chains, [(0, settings), (20, dip_configuration())])
+    assert subchannel_bits(words, "pd")[19:22] == [1, 0, 1]
+    words = model.detector(chains, [(0, settings), (20, settings)])
+    assert subchannel_bits(words, "pd")[19:22] == [1, 0, 1]
+    words = model.detector(chains, [(0, settings), (21, settings)])
+    assert subchannel_bits(words, "pd")[19:22] == [1, 1, 1]
+
+    # no chain enabled: zero sums and no hangover from the frame before
+    words = dict(model.detector(chains, [(0, settings), (10, dip_configuration(chain_mask=0)),
+                                         (12, settings)]))
+    assert [model.word_fields(words[m])["pd"] for m in range(9, 14)] == [8, 0, 0, 8, 8]
+
+
+# A word from before the first configuration is not issued, and a run of
+# the model starts from the reset state, so its first frame has no hangover.
+def test_first_frame_after_reset_has_no_hangover():
+    words = model.detector(dip_chains(40, [10]), [(10, dip_configuration())])
+    assert words[0][0] == 10
+    assert subchannel_bits(words, "pd")[:2] == [0, 1]
+
+
+# PRIMARY NEVER PUNCTURED
+def test_primary_is_never_punctured():
+    busy_chain = flat_metrics(20, corr=500, power=1000)
+    chains = [busy_chain] + [flat_metrics(20)] * 3
+    words = model.detector(chains, [(0, dip_configuration(primary=6)), (10, dip_configuration(primary=9))])
+    for m, word in words:
+        fields = model.word_fields(word)
+        primary = 6 if m < 10 else 9
+        assert fields["pd"] == 0xFFFF and fields["primary20"] == 1
+        assert fields["puncture"] == 0xFFFF & ~(1 << primary)
+    assert model.cca_word(0, 0, 0xFFFF & ~(1 << 6), 0) >> 32 + 6 & 1 == 0
+
+
 def test_word_fields_round_trip():
     word = model.cca_word(0x1234, 0xABCD, 0x0F0F, 0b1010)
     assert word < 1 << 52
