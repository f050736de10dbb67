diff -ruN a/tests/cases/complement/counts.hex b/tests/cases/complement/counts.hex
--- a/tests/cases/complement/counts.hex
+++ b/tests/cases/complement/counts.hex
@@ -1,3 +1,4 @@
 3
 800
 a0
+cb
diff -ruN a/tests/cases/cut/counts.hex b/tests/cases/cut/counts.hex
--- a/tests/cases/cut/counts.hex
+++ b/tests/cases/cut/counts.hex
@@ -1,3 +1,4 @@
 2
 3a5
 80
+52
diff -ruN a/tests/cases/edges/counts.hex b/tests/cases/edges/counts.hex
--- a/tests/cases/edges/counts.hex
+++ b/tests/cases/edges/counts.hex
@@ -1,3 +1,4 @@
 3
 680
 70
+8f
diff -ruN a/tests/cases/long/counts.hex b/tests/cases/long/counts.hex
--- a/tests/cases/long/counts.hex
+++ b/tests/cases/long/counts.hex
@@ -1,3 +1,4 @@
 1
 500
 80
+5a
diff -ruN a/tests/cases/race/counts.hex b/tests/cases/race/counts.hex
--- a/tests/cases/race/counts.hex
+++ b/tests/cases/race/counts.hex
@@ -1,3 +1,4 @@
 3
 600
 60
+81
diff -ruN a/tests/cases/workload/counts.hex b/tests/cases/workload/counts.hex
--- a/tests/cases/workload/counts.hex
+++ b/tests/cases/workload/counts.hex
@@ -1,3 +1,4 @@
 4
 c00
 100
+ff
