#!/usr/bin/env python3
"""Reference model self-test"""

import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import olbia_spe_model as model  # noqa: E402

failures = []


def check(name, got, expected):
    status = "ok" if got == expected else "FAIL"
    print(f"{status:4} {name}: got {got!r}, expected {expected!r}")
    if got != expected:
        failures.append(name)


def parameter(bias=0, scale=1, shift=1, zero_point=0):
    return model.pack_parameter(bias, scale, shift, zero_point)


def single_layer(columns, activations, parameters, channels_out, tiles=None):
    words = model.encode_columns(columns)
    return model.Layer(len(columns), channels_out, parameters, [activations],
                       tiles if tiles is not None else [words])


# Requantize worked by hand
check("round half up", model.requantize(100, parameter()), 50)
check("negative rounds toward plus", model.requantize(-5, parameter()), -2)
check("minus one to zero", model.requantize(-1, parameter()), 0)
check("minus three", model.requantize(-3, parameter()), -1)
check("bias, scale, zero point, saturate high",
      model.requantize(1000, parameter(24, 3, 4, -10)), 127)
check("bias, scale, shift, zero point", model.requantize(1000, parameter(24, 3, 6, -10)), 38)
check("bias wraps at 24 bits", model.requantize(0x7FFFFF, parameter(1, 1, 16, 0)), -128)
check("largest product, S = 39", model.requantize(0x7FFFFF, parameter(0, 0xFFFF, 39, 127)), 127)
check("largest product, S = 39, no zero point",
      model.requantize(0x7FFFFF, parameter(0, 0xFFFF, 39, 0)), 1)
check("smallest product, S = 39", model.requantize(-0x800000, parameter(0, 0xFFFF, 39, 0)), -1)
check("smallest product, saturate low",
      model.requantize(-0x800000, parameter(0, 0xFFFF, 39, -128)), -128)
check("smallest product, S = 1", model.requantize(-0x800000, parameter(0, 0xFFFF, 1, 0)), -128)
check("scale 0 gives zero point", model.requantize(12345, parameter(0, 0, 5, -7)), -7)
check("S = 0 gives zero point", model.requantize(12345, parameter(0, 1, 0, 33)), 33)
check("S = 40 gives zero point", model.requantize(12345, parameter(0, 1, 40, -33)), -33)
check("S = 63 gives zero point", model.requantize(12345, parameter(0, 1, 63, 5)), 5)

# Word packing
check("pair fields", model.unpack_pair(model.pack_pair(-3, 37, 1)), (-3, 37, 1))
check("parameter fields", model.unpack_parameter(parameter(-5, 0x8001, 39, -128)),
      (-5, 0x8001, 39, -128))
check("empty column", model.encode_column([]), [0x4000])
check("five pairs take two words", len(model.encode_column([(1, 0)] * 5)), 2)

# Two channels by hand: acc = 3 x ch0 - 2 x ch1 = [5, 6, -1, 268]
activations = [model.pack_activation([1, 2, 3, 4]), model.pack_activation([-1, 0, 5, -128])]
result = model.run_layer(single_layer([[(3, 0)], [(-2, 0)]], activations, [parameter()], 1))
check("hand layer beats", [(beat.data, beat.user, beat.last) for beat in result.beats()],
      [(0x0303, 0x000, False), (0x7F00, 0x100, True)])
check("hand layer errors", result.errors, 0)

# Zero pairs and padding are ignored, even with a channel past the width
word = model.pack_weight_word([model.pack_pair(0, 60, 0), model.pack_pair(2, 1, 1),
                               model.pack_pair(9, 63, 0), model.pack_pair(-7, 50, 1)])
layer = model.Layer(1, 2, [parameter(), parameter()], [[model.pack_activation([4, 4, 4, 4])]], [[word]])
result = model.run_layer(layer)
check("zero pair and padding dropped", [beat.data for beat in result.beats()], [0, 0, 0x0404, 0x0404])
check("zero pair and padding set no error", result.errors, 0)

# Narrow last group carries layer channel numbers
widths = model.group_widths(40, 8)
check("group widths of K = 40", widths, [32, 8])
columns = [[(1, 0)], [(1, 7)]]
words = model.encode_columns(columns)
layer = model.Layer(2, 40, [parameter()] * 40, [[model.pack_activation([2, 2, 2, 2])] * 2],
                    [words, words])
result = model.run_layer(layer)
check("beats of K = 40", [len(beats) for beats in result.passes], [64, 16])
check("first channel of group 1", result.passes[1][0].user, 32)
check("last beat of group 1", (result.passes[1][-1].user, result.passes[1][-1].last), (0x127, True))

# Slices run on across tiles
columns = [[(1, 0)], [(2, 0)], [(3, 0)]]
words = model.encode_columns(columns)
layer = model.Layer(3, 1, [parameter(0, 1, 1, 0)], [[model.pack_activation([2, 2, 2, 2])] * 3],
                    [words[:1], words[1:]])
result = model.run_layer(layer)
check("two slices, one pass", (len(result.passes), result.passes[0][0].data), (1, 0x0606))

# Channel error
result = model.run_layer(single_layer([[(1, 0), (5, 3)]], [0x01010101], [parameter()] * 2, 2))
check("channel error bit", result.errors, model.error_mask("channel"))
check("channel error pair dropped", result.passes[0][0].data, 0x0101)

# Tile length error: words past 512 are dropped
columns = [[(1, 0)] * 5] * 260
words = model.encode_columns(columns)
layer = model.Layer(256, 1, [parameter(0, 1, 4, 0)], [[0x01010101] * 256], [words])
result = model.run_layer(layer)
check("tile length error bit", result.errors, model.error_mask("tile_length"))
check("tile length keeps 512 words", result.passes[0][0].data, 0x5050)

# Column split error: the column continues in the next slice
columns = [[(1, 0)] * 5, [(1, 0)]]
words = model.encode_columns(columns)
acts = [model.pack_activation([1, 1, 1, 1]), model.pack_activation([10, 10, 10, 10])]
layer = model.Layer(2, 1, [parameter(0, 1, 1, 0)], [acts], [words[:1], words[1:]])
result = model.run_layer(layer)
check("column split error bit", result.errors, model.error_mask("column_split"))
check("column split sum 5 x 1 + 10", result.passes[0][0].data, 0x0808)

# Column count error: columns past N are dropped
columns = [[(1, 0)], [(1, 0)], [(50, 0)]]
layer = model.Layer(2, 1, [parameter(0, 1, 1, 0)], [[0x01010101] * 2], [model.encode_columns(columns)])
result = model.run_layer(layer)
check("column count error bit", result.errors, model.error_mask("column_count"))
check("column count drops column 2", result.passes[0][0].data, 0x0101)

# Shift error: results are the zero point
result = model.run_layer(single_layer([[(1, 0)]], [0x7F7F7F7F], [parameter(0, 1, 0, -9)], 1))
check("shift error bit", result.errors, model.error_mask("shift"))
check("shift error result", result.passes[0][0].data, 0xF7F7)

# Pixel length error, long group: results unchanged
layer = single_layer([[(1, 0)]], [0x02020202, 0x7F7F7F7F], [parameter()], 1)
result = model.run_layer(layer)
check("long pixel group error bit", result.errors, model.error_mask("pixel_length"))
check("long pixel group result", result.passes[0][0].data, 0x0101)

# Pixel length error, short group: a nonzero pair past it has no known result
layer = model.Layer(2, 2, [parameter()] * 2, [[0x02020202]], [model.encode_columns([[(1, 0)], [(1, 1)]])])
result = model.run_layer(layer)
check("short pixel group error bit", result.errors, model.error_mask("pixel_length"))
check("short pixel group knowns", [beat.known() for beat in result.beats()], [True, True, False, False])

# Parameter length error, short and long blocks
layer = single_layer([[(1, 0)], [(1, 1)]], [0x02020202] * 2, [parameter()], 2)
result = model.run_layer(layer)
check("short parameter block error bit", result.errors, model.error_mask("param_length"))
check("short parameter block knowns", [beat.known() for beat in result.beats()], [True, True, False, False])
layer = single_layer([[(1, 0)]], [0x02020202], [parameter()] * 3, 1)
check("long parameter block error bit", model.run_layer(layer).errors, model.error_mask("param_length"))

# Ring-side errors
check("start overrun", model.run_layers([], start_overrun=True).errors, model.error_mask("start_overrun"))
check("ring frame", model.run_layers([], ring_frame=True).errors, model.error_mask("ring_frame"))

# Accumulator wraps at 24 bits: 4 x 256 products of 16384 sum to 2^24
columns = [[(-128, 0)] * 4] * 256
layer = model.Layer(256, 1, [parameter(5, 1, 1, 0)], [[model.pack_activation([-128] * 4)] * 256],
                    [model.encode_columns(columns)])
check("accumulator wraps to zero", model.run_layer(layer).passes[0][0].data, 0x0303)

# Malformed streams are refused
try:
    model.run_layer(model.Layer(2, 1, [parameter()], [[0, 0]], [model.encode_columns([[(1, 0)]])]))
    check("short weight stream refused", "accepted", "ModelError")
except model.ModelError:
    check("short weight stream refused", "ModelError", "ModelError")

# Command line on the hand layer
description = {"channels_per_bank": 8, "layers": [{
    "N": 2, "K": 1, "parameters": [f"{parameter():x}"],
    "pixel_groups": [[f"{word:x}" for word in activations]],
    "tiles": [[f"{word:x}" for word in model.encode_columns([[(3, 0)], [(-2, 0)]])]]}]}
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "layer.json")
    with open(path, "w") as handle:
        json.dump(description, handle)
    output = subprocess.run([sys.executable, model.__file__, path], capture_output=True, text=True)
check("command line output", output.stdout.splitlines(),
      ["pass 0 beat 0 data 0303 user 000 last 0", "pass 0 beat 1 data 7f00 user 100 last 1", "errors 000"])

if failures:
    print(f"model self-test FAILED: {len(failures)} checks")
    sys.exit(1)
print("model self-test passed")
