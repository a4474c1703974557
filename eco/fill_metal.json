{
  "layers": {
    "routing": {
      "names": ["Metal2", "Metal3"],
      "space_to_outline": 1.5,
      "non-opc": {"datatype": [22], "width": [5.0, 5.0, 5.0], "height": [5.0, 3.0, 2.0],
                  "space_to_fill": 2.0, "space_to_non_fill": 1.2},
      "opc": {"datatype": [22], "width": [5.0, 3.0, 2.0, 1.0], "height": [1.0, 1.0, 1.0, 1.0],
              "space_to_fill": 0.42, "space_to_non_fill": 0.42, "halo": 0.0}
    },
    "other": {
      "names": ["Metal1", "Metal4", "Metal5"],
      "space_to_outline": 1.5,
      "non-opc": {"datatype": [22], "width": [5.0, 5.0, 5.0], "height": [5.0, 3.0, 2.0],
                  "space_to_fill": 2.0, "space_to_non_fill": 1.2},
      "opc": {"datatype": [22], "width": [5.0, 3.0, 2.0, 1.0], "height": [1.0, 1.0, 1.0, 1.0],
              "space_to_fill": 0.42, "space_to_non_fill": 0.6, "halo": 0.0}
    }
  }
}
