# Faulty timing model copies

import os
import re
import sys

good_path, out_dir = sys.argv[1:]
os.makedirs(out_dir, exist_ok=True)
with open(good_path) as source:
    good = source.read()


def write(name, text):
    if text == good:
        sys.exit("model_faults: the edit for {} changed nothing".format(name))
    with open(os.path.join(out_dir, name + ".lib"), "w") as target:
        target.write(text)
    print("model_faults: wrote {}.lib".format(name))


# Find a group by its opening line, with its braces matched
def group_span(text, opening, start=0):
    begin = text.find(opening, start)
    if begin < 0:
        sys.exit("model_faults: no group " + opening)
    depth = 0
    for index in range(text.index("{", begin), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return begin, index + 1
    sys.exit("model_faults: group {} never closes".format(opening))


def lower_tables(text, tables, step):
    def lower_values(found):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "{:.2f}".format(float(number.group(0)) - step),
                         found.group(2))
        return found.group(1) + numbers + found.group(3)
    pattern = r"((?:{})\(\w+\) \{{\s*values\()(.*?)(\);)".format("|".join(tables))
    return re.sub(pattern, lower_values, text, flags=re.S)


cell = good.index('cell ("carmine_btb")')

# Lower every clock-to-output table of pred_hit_0 by 10 ps
begin, end = group_span(good, 'pin("pred_hit_0")', cell)
write("output_faster", good[:begin] + lower_tables(good[begin:end], ["cell_rise", "cell_fall"], 10) + good[end:])

# Lower the setup tables of lookup_valid by 10 ps
begin, end = group_span(good, 'pin("lookup_valid")', cell)
pin = good[begin:end]
setup = pin.index("timing_type : setup_rising")
timing_begin, timing_end = group_span(pin, "timing()", pin.rindex("timing()", 0, setup))
pin = pin[:timing_begin] + lower_tables(pin[timing_begin:timing_end], ["rise_constraint", "fall_constraint"], 10) \
    + pin[timing_end:]
write("setup_lower", good[:begin] + pin + good[end:])

# Drop the hold arc of train_valid
begin, end = group_span(good, 'pin("train_valid")', cell)
pin = good[begin:end]
hold = pin.index("timing_type : hold_rising")
timing_begin, timing_end = group_span(pin, "timing()", pin.rindex("timing()", 0, hold))
write("hold_dropped", good[:begin] + pin[:timing_begin] + pin[timing_end:] + good[end:])

# Lower the first hold tables of scan_en by 10 ps
begin, end = group_span(good, 'pin("scan_en")', cell)
pin = good[begin:end]
hold = pin.index("timing_type : hold_rising")
timing_begin, timing_end = group_span(pin, "timing()", pin.rindex("timing()", 0, hold))
pin = pin[:timing_begin] + lower_tables(pin[timing_begin:timing_end], ["rise_constraint", "fall_constraint"], 10) \
    + pin[timing_end:]
write("scan_enable_hold_lower", good[:begin] + pin + good[end:])
