"""Least wire that reaches every clk_core sink, from the sink list of power_split.tcl.

The rectilinear spanning tree of the sinks is at most 1.5 times the shortest Steiner
tree, so two thirds of it is a lower bound on the wire of any tree that reaches them.
"""
import sys

import numpy


def spanning_tree_length(points):
    count = len(points)
    inside = numpy.zeros(count, dtype=bool)
    distance = numpy.full(count, numpy.inf)
    distance[0] = 0.0
    total = 0.0
    for _ in range(count):
        index = int(numpy.argmin(numpy.where(inside, numpy.inf, distance)))
        inside[index] = True
        total += distance[index]
        step = numpy.abs(points[:, 0] - points[index, 0]) + numpy.abs(points[:, 1] - points[index, 1])
        distance = numpy.minimum(distance, step)
    return total


def main():
    sink_file, wire_per_um, clock_mhz = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    rows = [line.split() for line in open(sink_file) if line.strip()]
    if not rows:
        sys.exit(f"{sink_file}: no sinks")
    points = numpy.array([[float(row[0]), float(row[1])] for row in rows])
    length = spanning_tree_length(points)
    bound = 2.0 * length / 3.0
    capacitance = bound * wire_per_um
    # full swing on both edges of every cycle at 1.8 V
    power = capacitance * 1e-12 * 1.8 * 1.8 * clock_mhz * 1e6 * 1e3
    print(f"sinks: {len(points)}")
    print(f"spanning tree: {length / 1000:.1f} mm")
    print(f"least Steiner wire: {bound / 1000:.1f} mm, {capacitance:.1f} pF, {power:.2f} mW switched every cycle")


main()
