{
  "layers": {
    "TopMetal1": {
      "name": "TopMetal1",
      "space_to_outline": 3.0,
      "non-opc": {"datatype": [22], "width": [10.0, 10.0, 5.0], "height": [10.0, 5.0, 5.0],
                  "space_to_fill": 4.0, "space_to_non_fill": 3.0}
    }
  }
}
