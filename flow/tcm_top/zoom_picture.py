# ----------------------------------------------------------------------------
# zoom_picture.py : layout picture of one window of the routed top
# ----------------------------------------------------------------------------
# The whole die at a few hundred pixels shows the cell outlines only, so a
# window in um (x0 y0 x1 y1) is drawn at full detail. The drawing is that
# of flow/tcm_tile/picture.py (cell outlines, M2 to M5, M4 pins), run here
# with its zoom to the whole layout replaced by the window.
import os
import pya

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tcm_tile", "picture.py")
source_text = open(script).read()
if source_text.count("view.zoom_fit()") != 1:
    raise RuntimeError("zoom_picture: flow/tcm_tile/picture.py no longer ends on one view.zoom_fit()")
x0, y0, x1, y1 = (float(value) for value in window.split())
exec(source_text.replace("view.zoom_fit()", "view.zoom_box(pya.DBox(%f, %f, %f, %f))" % (x0, y0, x1, y1)))
