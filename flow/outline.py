"""Outline of the block, shared by the floorplan stage, the planner and the floorplan check."""
import sys

# cell grid
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# core, in whole sites and rows, 20 um inside the die rounded up to that grid
CORE_SITES = 11256
CORE_ROWS = 276
CORE_MARGIN_X = 20.16
CORE_MARGIN_Y = 22.68

CORE_WIDTH = round(CORE_SITES * SITE_WIDTH, 3)
CORE_HEIGHT = round(CORE_ROWS * ROW_HEIGHT, 3)
DIE_WIDTH = round(CORE_WIDTH + 2 * CORE_MARGIN_X, 3)
DIE_HEIGHT = round(CORE_HEIGHT + 2 * CORE_MARGIN_Y, 3)

# macros
MACRO_HALO = 20.0
MACRO_CHANNEL = 40.0
EAST_GAP = MACRO_HALO

# placed standard cells over core area less macro area, target and what the checks accept after placement
# and after routing
UTILIZATION_TARGET = 0.62
UTILIZATION_PLACED = (0.57, 0.60)
UTILIZATION_ROUTED = (0.61, 0.625)


def core_box():
    return (CORE_MARGIN_X, CORE_MARGIN_Y, round(CORE_MARGIN_X + CORE_WIDTH, 3), round(CORE_MARGIN_Y + CORE_HEIGHT, 3))


if __name__ == "__main__":
    print(DIE_WIDTH, DIE_HEIGHT, *core_box())
    sys.exit(0)
