diff -ru a/tb/cca_tb.sv b/tb/cca_tb.sv
--- a/tb/cca_tb.sv	2026-12-22 23:03:00.091461117 +0000
+++ b/tb/cca_tb.sv	2026-12-22 23:17:03.679245995 +0000
@@ -52,6 +52,8 @@
   localparam logic [3:0] EVENT_PAUSE_CONFIG = 4'd8;    // argument: index of a further configuration
   localparam logic [3:0] EVENT_LAUNCH_MASK = 4'd9;     // argument: chain mask, written as the stream goes on
   localparam logic [3:0] EVENT_PAUSE_SWEEP = 4'd10;    // argument: {resume delay in core cycles, chain mask}
+  localparam logic [3:0] EVENT_SWEEP_PRIMARY = 4'd11;  // argument: {resume delay in core cycles, primary}
+  localparam logic [3:0] EVENT_PAUSE_PRIMARY = 4'd12;  // argument: primary
 
   // PACES
   localparam int PACE_THREE = 0;
@@ -369,8 +371,8 @@
     case_name = name;
     sample_memory[0] = '0;
     word_memory[0] = '0;
-    $readmemh({"tests/cases/", name, "_samples.hex"}, sample_memory);
-    $readmemh({"tests/cases/", name, "_words.hex"}, word_memory);
+    $readmemh({"build/eco/tests/cases/", name, "_samples.hex"}, sample_memory);
+    $readmemh({"build/eco/tests/cases/", name, "_words.hex"}, word_memory);
     header = sample_memory[0];
     configuration = sample_memory[1];
     if ($isunknown(header) || header[31:0] == 0 || header[31:0] > MOST_SAMPLES)
@@ -602,7 +604,13 @@
         write_configuration(sample_memory[2 + argument][79:0]);
       end
       EVENT_PAUSE_SWEEP:
-        sweep_mask(argument[11:4], argument[3:0]);
+        sweep_write(CHAIN_MASK_ADDRESS, argument[11:4], argument[3:0]);
+      EVENT_SWEEP_PRIMARY:
+        sweep_write(PRIMARY_ADDRESS, argument[11:4], argument[3:0]);
+      EVENT_PAUSE_PRIMARY: begin
+        apb_write(PRIMARY_ADDRESS, {28'h0, argument[3:0]});
+        await_transfer();
+      end
       default:
         fail($sformatf("case %s has an unknown event %0d", case_name, code));
     endcase
@@ -633,15 +641,15 @@
 
   // The write starts three pclk cycles after a reference edge of pclk, and the
   // stream resumes a given number of core cycles after that edge, so that
-  // over the trials the mask reaches the core in every cycle around the
+  // over the trials the new value reaches the core in every cycle around the
   // first metric of a frame.
-  task automatic sweep_mask(input int delay, input logic [3:0] mask);
+  task automatic sweep_write(input logic [11:0] address, input int delay, input logic [3:0] value);
     @(negedge pclk);
     background++;
     fork
       begin
         repeat (2) @(negedge pclk);
-        apb_write(CHAIN_MASK_ADDRESS, {28'h0, mask});
+        apb_write(address, {28'h0, value});
         background--;
       end
     join_none
@@ -705,7 +713,7 @@
       code = line[83:80];
       argument = line[95:84];
       if (code inside {EVENT_PAUSE_SKEW, EVENT_PAUSE_MASK, EVENT_DEAD_CHAIN, EVENT_PAUSE_STATUS, EVENT_PAUSE_CONFIG,
-                       EVENT_PAUSE_SWEEP}) begin
+                       EVENT_PAUSE_SWEEP, EVENT_SWEEP_PRIMARY, EVENT_PAUSE_PRIMARY}) begin
         pause_event(code, argument);
         if (next_cycle <= cycle)
           next_cycle = cycle + 1;
@@ -1067,6 +1075,20 @@
     start(1'b0);
     run_stream("apb_reset", PACE_THREE, 1'b1);
     await_background();
+    primary_sweep_phase();
+  endtask
+
+  // A PRIMARY write reaches the core in a different cycle of each trial, and
+  // the hangover must be dropped in exactly the first frame that carries the
+  // new primary. Each word may be the word of either frame, so a candidate
+  // stays in after a mismatch.
+  task automatic primary_sweep_phase();
+    pulse_core_reset(1'b0);
+    await_ready(1'b1);
+    word_by_word = 1'b1;
+    run_stream("primary_sweep", PACE_THREE, 1'b1);
+    await_background();
+    word_by_word = 1'b0;
   endtask
 
   task automatic test_skew();
@@ -1137,6 +1159,32 @@
   task automatic test_fullscale();
     start(1'b0);
     run_stream("fullscale", PACE_THREE, 1'b1);
+    hangover_phase();
+  endtask
+
+  // Packet-detect hangover through correlation dips, configuration writes
+  // and a PRIMARY change, then a core reset in mid-packet. The case is played
+  // again after the reset on the configuration that the core asks for again.
+  task automatic hangover_phase();
+    logic [79:0] configuration;
+    pulse_core_reset(1'b0);
+    await_ready(1'b1);
+    run_stream("hangover", PACE_THREE, 1'b1);
+    pulse_core_reset(1'b0);
+    await_ready(1'b1);
+    load_case("hangover_reset");
+    configure_case();
+    play(PACE_THREE);
+    await_background();
+    if (words_seen < words_required)
+      fail($sformatf("case %s: %0d words seen before the reset, %0d expected", case_name, words_seen, words_required));
+    $display("case %s: %0d words matched the model", case_name, words_seen);
+    configuration = {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold};
+    load_case("hangover");
+    if (configuration !== {case_primary, case_pifs_frames, case_mask, case_pd_threshold, case_power_floor, case_ed_threshold})
+      fail("the hangover cases must share one configuration");
+    play(PACE_THREE);
+    await_words();
   endtask
 
   // Thresholds placed exactly at the model's sums, first for a tone that
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-22 23:03:00.088507063 +0000
+++ b/tests/gen_cases.py	2026-12-22 23:36:37.974669756 +0000
@@ -31,6 +31,8 @@
 EVENT_PAUSE_CONFIG = 8
 EVENT_LAUNCH_MASK = 9
 EVENT_PAUSE_SWEEP = 10
+EVENT_SWEEP_PRIMARY = 11
+EVENT_PAUSE_PRIMARY = 12
 
 # A word that no detector can issue: primary 20 busy with no subchannel busy.
 # It pads the shorter candidates of a case, so that a further word rules them out.
@@ -141,6 +143,20 @@
     return model.Configuration(mask, base.pd_threshold, base.power_floor, base.ed_threshold, base.pifs_frames, base.primary)
 
 
+def with_primary(base, primary):
+    return model.Configuration(base.chain_mask, base.pd_threshold, base.power_floor, base.ed_threshold, base.pifs_frames,
+                               primary)
+
+
+# Packet detect of every frame without the hangover, as the model gives it
+# when each frame starts a new configuration. Rows are frames, columns
+# subchannels.
+def raw_packet_detect(chain_metrics, config):
+    frames = chain_metrics[0]["power"].shape[0]
+    words = model.detector(chain_metrics, [(m, config) for m in range(frames)])
+    return np.array([[model.word_fields(word)["pd"] >> s & 1 for s in range(BRANCHES)] for _, word in words], dtype=bool)
+
+
 # EXPECTED WORDS
 def metrics_of(sample_i, sample_q, aligner_masks):
     """Metrics of the four channelizers, which get zero for a chain that the aligner's mask leaves out."""
@@ -416,8 +432,13 @@
             schedules.append([(0, config), (boundary, off), (resumed, config)])
         options = [issued_words(chain_metrics, schedule, len(kept)) for schedule in schedules]
 
-        # A frame on zero sums must show in the words
+        # A frame on zero sums must show in the words. Its pd bits are clear,
+        # although the frame before it detected.
         assert all(words != options[0] for words in options[1:])
+        for schedule, words in zip(schedules[1:], options[1:]):
+            boundary = schedule[1][0]
+            if boundary < len(words):
+                assert field(words, "pd")[boundary] == 0 and field(words, "pd")[boundary - 1] != 0
         candidates += [words for words in options if words not in candidates]
 
     longest = max(len(words) for words in candidates)
@@ -572,7 +593,9 @@
 # subchannel takes each kind of threshold on both sides. Packet detect tests the
 # ratio of C to P or the floor on P. Energy detect tests the running energy
 # in the first 4 us interval and the completed energy in the second, while
-# the running energy is still below it.
+# the running energy is still below it. Each decision is checked in the first
+# frame of its phase, which takes no packet-detect hangover from the frame
+# before.
 def precision():
     first_phase = 34
     second_interval = model.ENERGY_FRAMES
@@ -611,7 +634,7 @@
     assert not int(completed[8]) >> 7 & 1
 
     for k, start, subchannel, energy_subchannel, true_side, energy_true_side in phases:
-        frame = start + 1
+        frame = start
         magnitude = int(corr_re[frame, subchannel]) ** 2 + int(corr_im[frame, subchannel]) ** 2
         sum_power = int(power[frame, subchannel])
         if k % 4 in (0, 1):
@@ -642,6 +665,163 @@
     write_case("precision", sample_i, sample_q, base, [words], events=events, further=further)
 
 
+# HANGOVER
+# A training field on subchannel 6 under noise, with the packet threshold
+# placed where its correlation dips below it for single frames and for two
+# frames in a row. A tone on subchannel 7 keeps that subchannel busy through
+# energy detect. The stream has one-frame dips with no write, a two-frame
+# dip, a one-frame dip at the first frame of a configuration that repeats the
+# values before it, and a PRIMARY change from 6 to 7. After the field the
+# last hangover frame restarts the idle count.
+HANGOVER_SUBCHANNEL = 6
+HANGOVER_TONE_SUBCHANNEL = 7
+
+
+def hangover_stream():
+    frames = 120
+    stream = Stream(frames)
+    stream.noise(0, frames, 80, seed=27)
+    stream.training_field(0, 100, HANGOVER_SUBCHANNEL, amplitude=100)
+    stream.tone(0, frames, HANGOVER_TONE_SUBCHANNEL, amplitude=300)
+    return stream
+
+
+def dips(raw, length, first, last):
+    pattern = "1" + "0" * length + "1"
+    text = "".join(str(int(bit)) for bit in raw)
+    return [m + 1 for m in range(first, last) if text.startswith(pattern, m)]
+
+
+def hangover():
+    s = HANGOVER_SUBCHANNEL
+    stream = hangover_stream()
+    sample_i, sample_q = stream.samples()
+    chain_metrics = metrics_of(sample_i, sample_q, 0xF)
+    energy = sum(model.by_subchannel(metrics)["energy"] for metrics in chain_metrics)
+    ed_threshold = 2 * int(energy[model.ENERGY_FRAMES - 1, s])
+    assert energy[model.ENERGY_FRAMES - 1, HANGOVER_TONE_SUBCHANNEL] > 2 * ed_threshold
+
+    # Lowest threshold that gives three single dips and one double dip
+    sums = [model.by_subchannel(metrics) for metrics in chain_metrics]
+    corr_re = sum(chain["corr_re"] for chain in sums)[:, s]
+    corr_im = sum(chain["corr_im"] for chain in sums)[:, s]
+    power = sum(chain["power"] for chain in sums)[:, s]
+    limits = sorted({(int(re) ** 2 + int(im) ** 2 << 18) // int(p) ** 2 + 1
+                     for re, im, p in zip(corr_re, corr_im, power) if p > 0})
+    for pd_threshold in limits:
+        config = configuration(pd_threshold=pd_threshold, power_floor=0x40, ed_threshold=ed_threshold, pifs_frames=3,
+                               primary=s)
+        raw = raw_packet_detect(chain_metrics, config)[:, s]
+        single = dips(raw, 1, 40, 100)
+        double = dips(raw, 2, 40, 100)
+        if len(single) >= 3 and double:
+            break
+    else:
+        raise SystemExit("gen_cases: no threshold gives the hangover dips")
+
+    same_values = configuration(pd_threshold=config.pd_threshold, power_floor=config.power_floor,
+                                ed_threshold=config.ed_threshold, pifs_frames=config.pifs_frames, primary=config.primary)
+    moved = with_primary(config, HANGOVER_TONE_SUBCHANNEL)
+    plain_dip, written_dip, primary_dip = single[:3]
+    schedule = [(0, config), (written_dip, same_values), (primary_dip, moved)]
+    events = {BRANCHES * written_dip + 8: (EVENT_PAUSE_CONFIG, 0),
+              BRANCHES * primary_dip + 8: (EVENT_PAUSE_PRIMARY, moved.primary)}
+    assert [mid_frame(sample) for sample in sorted(events)] == [written_dip, primary_dip]
+    words = issued_words(chain_metrics, schedule, stream.length)
+    pd = [bit >> s & 1 for bit in field(words, "pd")]
+    puncture = [bit >> s & 1 for bit in field(words, "puncture")]
+    tone_puncture = [bit >> HANGOVER_TONE_SUBCHANNEL & 1 for bit in field(words, "puncture")]
+
+    # A single dip reads busy, and so does primary 20
+    assert pd[plain_dip] == 1 and field(words, "primary20")[plain_dip] == 1
+    assert puncture[plain_dip] == 0 and tone_puncture[plain_dip] == 1
+
+    # A double dip reads busy in its first frame and idle in its second
+    for dip in double:
+        assert pd[dip] == 1 and pd[dip + 1] == 0
+
+    # The first frame of a configuration drops the hangover, even with the same values
+    assert raw[written_dip - 1] and pd[written_dip] == 0 and pd[written_dip + 1] == 1
+
+    # The new primary's bit reads 0 and the old primary's bit is back
+    assert pd[primary_dip] == 0 and tone_puncture[primary_dip - 1] == 1
+    assert all(tone_puncture[m] == 0 for m in range(primary_dip, len(words)))
+    assert puncture[primary_dip + 1] == 1
+
+    # The idle count starts after the hangover frame
+    last = max(np.flatnonzero(raw))
+    assert last + 4 < len(words) and not union(words[last + 1:], "ed") & 1 << s
+    assert pd[last + 1] == 1 and pd[last + 2] == 0
+    assert puncture[last + 1:last + 5] == [1, 1, 1, 0]
+    print(f"hangover: threshold {pd_threshold:#x}, single dips {single}, double dips {double}, "
+          f"last detection at frame {last}")
+    write_case("hangover", sample_i, sample_q, config, [words], events=events, further=[same_values])
+
+    # Core reset in mid-packet, right after a detection and before the PRIMARY
+    # change, so that the core asks again for the configuration of the case
+    reset_frame = next(m for m in range(written_dip + 5, primary_dip) if all(raw[m - 4:m + 1]))
+    reset_at = BRANCHES * (reset_frame + 1) + 15 + 5
+    release_at = reset_at + 60
+    required = (reset_at - RESET_MARGIN_SAMPLES - 30) // BRANCHES + 1
+    assert required >= reset_frame - 1
+    reset_events = {BRANCHES * written_dip + 8: (EVENT_PAUSE_CONFIG, 0), reset_at: (EVENT_CORE_RESET, 0),
+                    release_at: (EVENT_CORE_RELEASE, 0)}
+    possible = issued_words(chain_metrics, schedule[:2], reset_at + 2)
+    write_case("hangover_reset", sample_i[:, :release_at + 1], sample_q[:, :release_at + 1], config, [possible],
+               required=required, events=reset_events, further=[same_values])
+
+
+# PRIMARY SWEEP
+# PRIMARY moves from 2 to 13 in a write that reaches the core in a different
+# cycle of each trial, around the first metric of a frame, and moves back in
+# a pause two frames later. The sensitive thresholds make the noise
+# subchannels' packet detect change from frame to frame. Each trial frame
+# follows a frame in which some subchannel detected and itself does not, so
+# the hangover shows whenever it is not the first frame of a configuration.
+# PIFS is at its top, so every bitmap bit but the primary's reads 1.
+def primary_sweep():
+    settle = 56
+    trials = 64
+    period = 5
+    stream = Stream(settle + 8 * trials)
+    stream.noise(0, settle + 8 * trials, 60, seed=18)
+    sample_i, sample_q = stream.samples()
+    chain_metrics = metrics_of(sample_i, sample_q, 0xF)
+    before = sensitive_configuration(chain_metrics, model.WINDOW, pifs_frames=4095, primary=2)
+    after = with_primary(before, 13)
+    raw = raw_packet_detect(chain_metrics, before)
+
+    trial_frames = []
+    frame = settle
+    while len(trial_frames) < trials:
+        if np.any(raw[frame - 1] & ~raw[frame]):
+            trial_frames.append(frame)
+            frame += period
+        else:
+            frame += 1
+    count = BRANCHES * (trial_frames[-1] + 3)
+    sample_i = sample_i[:, :count]
+    sample_q = sample_q[:, :count]
+
+    events = {}
+    at_first = [(0, before)]
+    at_second = [(0, before)]
+    for t, frame in enumerate(trial_frames):
+        events[BRANCHES * frame + 15] = (EVENT_SWEEP_PRIMARY, t << 4 | after.primary)
+        events[BRANCHES * (frame + 2) + 15] = (EVENT_PAUSE_PRIMARY, before.primary)
+        at_first += [(frame, after), (frame + 2, before)]
+        at_second += [(frame + 1, after), (frame + 2, before)]
+    expected = [issued_words(chain_metrics, schedule, count) for schedule in (at_first, at_second)]
+
+    # In each trial frame the two candidates differ in the pd bits and in the primary's bitmap bits
+    for frame in trial_frames:
+        first, second = (model.word_fields(words[frame]) for words in expected)
+        assert first["pd"] != second["pd"] and first["puncture"] == 0xFFFF & ~(1 << 13)
+        assert second["puncture"] == 0xFFFF & ~(1 << 2)
+    print(f"primary_sweep: {trials} trials over {trial_frames[-1] + 3} frames")
+    write_case("primary_sweep", sample_i, sample_q, before, expected, events=events)
+
+
 def main():
     parser = argparse.ArgumentParser(description="Writes the testbench's stimulus and expected words into tests/cases.")
     parser.parse_args()
@@ -658,6 +838,8 @@
     fullscale()
     saturation()
     precision()
+    hangover()
+    primary_sweep()
 
 
 if __name__ == "__main__":
