--- a/model/srg_model.py
+++ b/model/srg_model.py
@@ -30,8 +30,8 @@
 #
 # Records carry a run number that only grows, so (run, key) orders them the way the
 # engine's class and key do. The tag seen on the wire is the run number's low bit. The
-# run index in tdata[63:60] counts the runs emitted since reset, across streams, and only
-# a reset restarts it.
+# run index in tdata[63:60] counts the runs emitted since the stream began, so every
+# stream's output starts at 0 (metal revision M1).
 class ReplacementSelection:
     def __init__(self, size=HEAP_SIZE):
         self.size = size
@@ -94,6 +94,7 @@
 
     def stream(self, records):
         outputs = []
+        self.run_index = 0
         for record in records:
             emitted = self.op(record)
             if emitted:
@@ -243,6 +244,7 @@
 
     def stream(self, records, traces=None):
         outputs = []
+        self.run_index = 0
         for record in list(records) + [None] * HEAP_SIZE:
             trace = self.op(record)
             if traces is not None:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -123,27 +123,37 @@
     second = back.stream(records(generator.getrandbits(32) for _ in range(2500)))
     assert first[-1].last and second[-1].last and len(second) == 2500, "back-to-back streams"
 
-    # run index over several streams and past the wrap, then after a reset
+    # run index restarting with each stream of a back-to-back sequence, and wrapping inside one
     indexed, indexed_heap = ReplacementSelection(), PipelinedHeap()
-    streams = [records(range(5000, 0, -1))]
-    streams += [records(generator.getrandbits(32) for _ in range(generator.randint(1, 40))) for _ in range(16)]
-    streams += [records(generator.getrandbits(32) for _ in range(3000))]
-    outputs, heap_outputs = [], []
-    for stream in streams:
-        outputs += indexed.stream(stream)
-        heap_outputs += indexed_heap.stream(stream)
-    runs = split_runs(outputs)
-    assert len(runs) >= 18 and runs[-1][-1].last, "run index: too few runs to wrap"
-    for number, run in enumerate(runs):
-        assert {o.run_index for o in run} == {number % 16}, f"run index: run {number} carries {run[-1].run_index}"
-    assert [o.run_index for o in heap_outputs] == counted_indices(outputs), "run index: heap model differs"
-    assert all(o.tdata >> 60 == o.run_index and o.tdata & (1 << 60) - 1 == o.row << 32 | o.key for o in outputs), \
-        "run index: tdata word"
-    assert indexed.stream(records([7]))[0].run_index == len(runs) % 16, "run index: restarted by a stream"
+    streams = [records(range(20000, 0, -1)), records(range(3000, 0, -1)), records([5])]
+    streams += [records(generator.getrandbits(32) for _ in range(generator.randint(1, 40))) for _ in range(4)]
+    streams += [records(range(1100, 0, -1)), records(generator.getrandbits(32) for _ in range(3000))]
+    for number, stream in enumerate(streams):
+        outputs = indexed.stream(stream)
+        heap_outputs = indexed_heap.stream(stream)
+        runs = split_runs(outputs)
+        for count, run in enumerate(runs):
+            assert {o.run_index for o in run} == {count % 16}, \
+                f"run index: stream {number}, run {count} carries {run[-1].run_index}"
+        assert [o.run_index for o in heap_outputs] == counted_indices(outputs), "run index: heap model differs"
+        assert all(o.tdata >> 60 == o.run_index and o.tdata & (1 << 60) - 1 == o.row << 32 | o.key
+                   for o in outputs), "run index: tdata word"
+        if number == 0:
+            assert len(runs) == 20 and runs[16][0].run_index == 0 and runs[-1][0].run_index == 3, \
+                "run index: no wrap inside the stream of 20 runs"
+        if number == 1:
+            assert len(runs) == 3 and outputs[0].run_index == 0, "run index: carried over from the stream before"
+
+    # core reset in mid-stream, with the index away from 0
+    indexed = ReplacementSelection()
+    for key in range(5000, 0, -1):
+        indexed.op((key, next(row)))
+    assert indexed.run_index == 3, f"core reset: index {indexed.run_index} before the reset, expected 3"
     indexed.reset()
     indexed_heap.reset()
-    assert indexed.stream(records([7]))[0].run_index == 0, "run index: kept over a reset"
-    assert indexed_heap.stream(records([7]))[0].run_index == 0, "run index: heap model kept it over a reset"
+    assert indexed.run_index == 0 and indexed_heap.run_index == 0, "core reset: index kept"
+    assert indexed.stream(records([7]))[0].run_index == 0, "core reset: first record after it"
+    assert indexed_heap.stream(records([7]))[0].run_index == 0, "core reset: first record of the heap model"
 
     heap = PipelinedHeap()
     traces = []
@@ -169,7 +179,7 @@
         assert same_output(outputs, expected), f"{path.name}: expected file differs from the model"
         assert same_output(heap_outputs, expected), f"{path.name}: expected file differs from the heap model"
 
-    print(f"model self-check: {15 + len(files)} passed, 0 failed")
+    print(f"model self-check: {16 + len(files)} passed, 0 failed")
 
 
 if __name__ == "__main__":
