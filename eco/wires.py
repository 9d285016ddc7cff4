# Walks a net's routed wire shape by shape, for the ECO's Python scripts (run by openroad -python from the
# project's root).
import odb


def wire_shapes(wire):
    """Yields (shape, point) for each segment and via of a dbWire; point is a via's origin."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape, path_shape.point
