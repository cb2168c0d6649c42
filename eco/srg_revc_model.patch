--- a/model/srg_model.py
+++ b/model/srg_model.py
@@ -9,6 +9,7 @@
 LEVELS = 10
 KEY_MASK = 0xFFFFFFFF
 ROW_MASK = 0xFFFFFFF
+RUN_INDEX_MASK = 0xF
 
 
 @dataclass(frozen=True)
@@ -18,20 +19,29 @@
     tag: int
     last: bool
     run: int
+    run_index: int = 0
+
+    @property
+    def tdata(self):
+        return self.run_index << 60 | self.row << 32 | self.key
 
 
 # Replacement selection on a multiset
 #
 # Records carry a run number that only grows, so (run, key) orders them the way the
-# engine's class and key do. The tag seen on the wire is the run number's low bit.
+# engine's class and key do. The tag seen on the wire is the run number's low bit. The
+# run index in tdata[63:60] counts the runs emitted since reset, across streams, and only
+# a reset restarts it.
 class ReplacementSelection:
     def __init__(self, size=HEAP_SIZE):
         self.size = size
         self.run = 0
+        self.run_index = 0
         self.clear()
 
     def reset(self):
         self.run = 0
+        self.run_index = 0
         self.clear()
 
     def clear(self):
@@ -77,7 +87,10 @@
         self.run = leaving[0]
         following = self._least()
         last = not isinstance(following, tuple) or following[0] != leaving[0]
-        return Output(leaving[1], leaving[3], leaving[0] & 1, last, leaving[0])
+        emitted = Output(leaving[1], leaving[3], leaving[0] & 1, last, leaving[0], self.run_index)
+        if last:
+            self.run_index = (self.run_index + 1) & RUN_INDEX_MASK
+        return emitted
 
     def stream(self, records):
         outputs = []
@@ -129,10 +142,12 @@
 class PipelinedHeap:
     def __init__(self):
         self.run = 0
+        self.run_index = 0
         self.clear()
 
     def reset(self):
         self.run = 0
+        self.run_index = 0
         self.clear()
 
     def clear(self):
@@ -234,7 +249,9 @@
                 traces.append(trace)
             if trace.emitted:
                 node = trace.emitted
-                outputs.append(Output(node[2], node[3], node[1], trace.last, -1))
+                outputs.append(Output(node[2], node[3], node[1], trace.last, -1, self.run_index))
+                if trace.last:
+                    self.run_index = (self.run_index + 1) & RUN_INDEX_MASK
         self.clear()
         return outputs
 
@@ -285,7 +302,7 @@
     model = ReplacementSelection()
     for number, stream in enumerate(read_input(args.input)):
         for out in model.stream(stream):
-            print(f"{number} {out.key:08x} {out.row:07x} {out.tag} {int(out.last)}")
+            print(f"{number} {out.key:08x} {out.row:07x} {out.tag} {int(out.last)} {out.run_index:x}")
 
 
 if __name__ == "__main__":
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -44,10 +44,21 @@
     return outputs
 
 
+# Run index of each output from the TLAST records ahead of it
+def counted_indices(outputs):
+    indices, count = [], 0
+    for out in outputs:
+        indices.append(count % 16)
+        count += out.last
+    return indices
+
+
 def check(name, records, brute=False):
     first = ReplacementSelection().stream(records)
     second = PipelinedHeap().stream(records)
     assert same_output(first, second), f"{name}: multiset and heap models differ"
+    assert [o.run_index for o in first] == counted_indices(first), f"{name}: run index off the TLAST count"
+    assert [o.run_index for o in second] == counted_indices(second), f"{name}: heap run index off the TLAST count"
     if brute:
         third = brute_force(records)
         assert same_output(first, third), f"{name}: multiset and brute force differ"
@@ -57,6 +68,15 @@
     return first
 
 
+def split_runs(outputs):
+    runs = [[]]
+    for out in outputs:
+        runs[-1].append(out)
+        if out.last:
+            runs.append([])
+    return runs[:-1] if not runs[-1] else runs
+
+
 def run_lengths(outputs):
     lengths, count = [], 0
     for out in outputs:
@@ -103,6 +123,28 @@
     second = back.stream(records(generator.getrandbits(32) for _ in range(2500)))
     assert first[-1].last and second[-1].last and len(second) == 2500, "back-to-back streams"
 
+    # run index over several streams and past the wrap, then after a reset
+    indexed, indexed_heap = ReplacementSelection(), PipelinedHeap()
+    streams = [records(range(5000, 0, -1))]
+    streams += [records(generator.getrandbits(32) for _ in range(generator.randint(1, 40))) for _ in range(16)]
+    streams += [records(generator.getrandbits(32) for _ in range(3000))]
+    outputs, heap_outputs = [], []
+    for stream in streams:
+        outputs += indexed.stream(stream)
+        heap_outputs += indexed_heap.stream(stream)
+    runs = split_runs(outputs)
+    assert len(runs) >= 18 and runs[-1][-1].last, "run index: too few runs to wrap"
+    for number, run in enumerate(runs):
+        assert {o.run_index for o in run} == {number % 16}, f"run index: run {number} carries {run[-1].run_index}"
+    assert [o.run_index for o in heap_outputs] == counted_indices(outputs), "run index: heap model differs"
+    assert all(o.tdata >> 60 == o.run_index and o.tdata & (1 << 60) - 1 == o.row << 32 | o.key for o in outputs), \
+        "run index: tdata word"
+    assert indexed.stream(records([7]))[0].run_index == len(runs) % 16, "run index: restarted by a stream"
+    indexed.reset()
+    indexed_heap.reset()
+    assert indexed.stream(records([7]))[0].run_index == 0, "run index: kept over a reset"
+    assert indexed_heap.stream(records([7]))[0].run_index == 0, "run index: heap model kept it over a reset"
+
     heap = PipelinedHeap()
     traces = []
     heap.stream(records(generator.getrandbits(32) for _ in range(20000)), traces)
@@ -127,7 +169,7 @@
         assert same_output(outputs, expected), f"{path.name}: expected file differs from the model"
         assert same_output(heap_outputs, expected), f"{path.name}: expected file differs from the heap model"
 
-    print(f"model self-check: {14 + len(files)} passed, 0 failed")
+    print(f"model self-check: {15 + len(files)} passed, 0 failed")
 
 
 if __name__ == "__main__":
